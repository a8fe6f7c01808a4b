set classes {
  synthesis "logic from synthesis"
  registers "  of which registers"
  port "port buffers"
  tie "tie cells"
  clock "clock tree"
  clock_builder "  tree builder buffers and loads"
  clock_flow "  trunks and SRAM clock taps"
  clock_balance "  balance chains"
  clock_gate "  clock gates"
  clock_other "  other cells on clock nets"
  hold "hold buffers"
  hold_scan "  on scan paths only"
  hold_mixed "  on scan and functional paths"
  hold_functional "  on functional paths only"
  design "slew and design repair"
  setup "setup repair"
  scan "scan lockup latches"
  spare "spare cells"
  spare_flop "  of which scan flops"
  spare_used "  of which in use"
  spare_area "  their area, um2"
  other "unmatched"
  total "standard cells"
  filler "filler cells"
  tap "tap cells"
  decap "decap cells"
  macro "macros and blocks"
  resized "master changed from previous column"
}

proc leaf_name {inst} {
  regexp {([^/]*)$} [$inst getName] -> leaf
  return $leaf
}

proc is_clock_sink {iterm} {
  set mterm [$iterm getMTerm]
  if {[$mterm getSigType] eq "CLOCK"} {
    return 1
  }
  return [expr {[[[$iterm getInst] getMaster] isBlock] && [$mterm getName] eq "clk"}]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Clock nets are found from the clock pins (clock gates' own included) up through buffers
# and inverters, so a cell counts as clock tree by the net it drives, whatever its name.
proc clock_nets {block} {
  set pending {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isInputSignal] && [is_clock_sink $iterm]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  set nets [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {[dict exists $nets $net]} continue
    dict set nets $net 1
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} continue
    set inputs [signal_inputs [$driver getInst]]
    if {[llength $inputs] == 1} {
      lappend pending [[lindex $inputs 0] getNet]
    }
  }
  return $nets
}

# A hold buffer is on a scan path when the buffers after it end only at scan inputs: an
# SI pin, a tile's scan_in pin, a lockup latch or a scan_out port.
proc hold_path_kind {inst} {
  set scan 0
  set functional 0
  set pending [list [[$inst findITerm Y] getNet]]
  set seen [dict create]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [dict exists $seen $net]} continue
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        incr scan
      } else {
        incr functional
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[regexp {^(BUF|INV)x|^HB\dxp} $master]} {
        lappend pending [[$load findITerm Y] getNet]
      } elseif {$pin eq "SI" || [string match scan_in* $pin] || [string match scan_lockup_* [$load getName]]} {
        incr scan
      } else {
        incr functional
      }
    }
  }
  if {$scan && $functional} {
    return hold_mixed
  }
  return [expr {$scan ? "hold_scan" : "hold_functional"}]
}

proc count_classes {path previous_masters} {
  global unmatched
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set clock [clock_nets $block]
  set count [dict create]
  set masters [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    set name [leaf_name $inst]

    # cells apart from the logic
    if {[$master isBlock]} {
      dict incr count macro
      continue
    }
    if {[string match DECAP* $master_name]} {
      dict incr count decap
      continue
    }
    if {[$master getType] eq "CORE_SPACER"} {
      dict incr count filler
      continue
    }
    if {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
      dict incr count tap
      continue
    }
    dict incr count total
    dict set masters [$inst getName] $master_name
    if {[dict exists $previous_masters [$inst getName]] && [dict get $previous_masters [$inst getName]] ne $master_name} {
      dict incr count resized
    }

    set output_net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
        break
      }
    }
    set on_clock [expr {$output_net ne "NULL" && [dict exists $clock $output_net]}]

    # a buffer or inverter on a clock net with an idle output is one of the tree builder's dummy loads
    set inputs [signal_inputs $inst]
    if {!$on_clock && [llength $inputs] == 1 && [dict exists $clock [[lindex $inputs 0] getNet]]} {
      set on_clock [expr {$output_net eq "NULL" || [llength [$output_net getITerms]] + [llength [$output_net getBTerms]] == 1}]
    }

    # class by the net driven, then by the name the tool gave; a spare is in use once an
    # input other than its clock and scan pins has left its island's tie
    if {[string match spare_* $name]} {
      set class spare
      set area [expr {[$master getWidth] * [$master getHeight] / double([$block getDbUnitsPerMicron]) ** 2}]
      dict set count spare_area [format %.1f [expr {([dict exists $count spare_area] ? [dict get $count spare_area] : 0) + $area}]]
      if {[string match SDFH* $master_name]} {
        dict incr count spare_flop
      }
      foreach iterm $inputs {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {CLK SE SI} && ![string match spare_*_low [[$iterm getNet] getName]]} {
          dict incr count spare_used
          break
        }
      }
    } elseif {[string match ICG* $master_name]} {
      set class clock_gate
    } elseif {$on_clock} {
      if {[regexp {^(clkbuf|delaybuf)_|^clkload\d+$} $name]} {
        set class clock_builder
      } elseif {[regexp {^clk_delay_|_delay\d+_\d+$} $name]} {
        set class clock_balance
      } elseif {[regexp {^clk_|_clk_buffer$} $name]} {
        set class clock_flow
      } else {
        set class clock_other
        lappend unmatched(clock) "[$inst getName] ($master_name)"
      }
    } elseif {[string match TIE* $master_name]} {
      set class tie
    } elseif {[regexp {^scan_lockup_} $name]} {
      set class scan
    } elseif {[regexp {^hold\d+$} $name]} {
      set class [hold_path_kind $inst]
      dict incr count hold
    } elseif {[regexp {^(wire|place|max_length|load_slew|max_cap|fanout)\d+$|^eco_crossing_} $name]} {
      set class design
    } elseif {[regexp {^(rebuffer|split|clone)\d+$} $name]} {
      set class setup
    } elseif {[regexp {^(input|output)\d+$} $name]} {
      set class port
    } elseif {[regexp {^_\d+_$|\$_} $name]} {
      set class synthesis
      if {[regexp {^(SDF|DFF|DHL|DLL)} $master_name]} {
        dict incr count registers
      }
    } else {
      set class other
      lappend unmatched(other) "[$inst getName] ($master_name)"
    }
    dict incr count $class
    if {[string match clock_* $class]} {
      dict incr count clock
    }
  }
  odb::dbDatabase_destroy $db
  return [list $count $masters]
}

# one column per database
set labels {}
set columns {}
set masters [dict create]
foreach path $::env(DATABASES) {
  array unset unmatched
  lassign [count_classes $path $masters] count masters
  lappend labels [file join [file tail [file dirname $path]] [file rootname [file tail $path]]]
  lappend columns $count
  foreach kind {clock other} {
    if {[info exists unmatched($kind)]} {
      puts "[lindex $labels end]: [llength $unmatched($kind)] [expr {$kind eq "clock" ? "cells on clock nets without a tree name" : "cells of no known source"}], such as [lrange $unmatched($kind) 0 4]"
    }
  }
}

set width [tcl::mathfunc::max 15 {*}[lmap label $labels {string length $label}]]
puts [format "%-38s" class][join [lmap label $labels {format " %${width}s" $label}] ""]
foreach {key title} $classes {
  set line [format "%-38s" $title]
  foreach count $columns {
    append line [format " %${width}s" [expr {[dict exists $count $key] ? [dict get $count $key] : 0}]]
  }
  puts $line
}
