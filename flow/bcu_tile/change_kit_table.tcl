set repo [file normalize [file join [file dirname [info script]] .. ..]]
set base_rtl $repo/rtl
set rne_rtl $repo/build/rne/src/rtl
set out $repo/build/change_kit
set table $repo/flow/bcu_tile/change_kit.tsv
file mkdir $out/logs

# spare cell kinds, LVT
set kit_kinds {SDFHx1 NAND2x1 NOR2x1 AND2x2 OR2x2 AO21x1 AO22x1 OA21x2 OA22x2 XOR2x1 INVx1 INVx4 BUFx2 BUFx4 HB1xp67 TIELOx1}

# gates outside the kit, by the kit gates that replace them
set kit_equivalents {
  NOR3x1 {OR2x2 NOR2x1}
  AND5x1 {AND2x2 AND2x2 AND2x2 AND2x2}
  BUFx4f {BUFx4}
  TIEHIx1 {TIELOx1 INVx1}
}

# The round-to-nearest ECO's own gates (flow/bcu_tile/eco.tcl), as it placed them on the
# routed base of release 1.1 (r19). Four of the inverters give the true value of target
# counter bits and are added only where the base has none.
set eco_gates {SDFHx1 32 INVx1 35 AO22x1 36 NOR2x1 7 NAND2x1 2 NOR3x1 2 AND5x1 1 XOR2x1 1 OR2x2 2 OA21x2 1 BUFx4f 2}

proc read_source {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return $text
}

# modules whose source the revision changes, each synthesized alone from both folders
set changed_modules {}
foreach source [lsort [glob $rne_rtl/*.sv]] {
  set base_source $base_rtl/[file tail $source]
  if {![file exists $base_source] || [read_source $base_source] ne [read_source $source]} {
    lappend changed_modules [file rootname [file tail $source]]
  }
}
foreach module $changed_modules {
  foreach {revision rtl_dir} [list base $base_rtl rne $rne_rtl] {
    if {![file exists $rtl_dir/$module.sv]} continue
    set ::env(MODULE) $module
    set ::env(RTL_DIR) $rtl_dir
    set ::env(OUT_DIR) $out/$revision
    set ::env(KIT_KINDS) $kit_kinds
    puts "change_kit: synthesizing $module from $rtl_dir"
    exec yosys -q -l $out/logs/${revision}_$module.log -c $repo/flow/bcu_tile/change_kit.tcl
  }
}

# A netlist of one module: its cells with their pins, the driver of each net, and the
# direction of each pin from the models that the netlist lists after the module.
proc load_netlist {file module} {
  global cell_type cell_pins driver inputs outputs
  array unset cell_type
  array unset cell_pins
  array unset driver
  set inputs {}
  set outputs {}
  set model_outputs [dict create]
  set alias [dict create]
  set gates {}
  set model ""
  foreach line [split [read_source $file] "\n"] {
    switch -- [lindex $line 0] {
      .model {
        set model [lindex $line 1]
      }
      .inputs {
        if {$model eq $module} {
          set inputs [lrange $line 1 end]
        }
      }
      .outputs {
        if {$model eq $module} {
          set outputs [lrange $line 1 end]
        } else {
          dict set model_outputs $model [lrange $line 1 end]
        }
      }
      .names {
        if {[llength $line] == 3} {
          dict set alias [lindex $line 2] [lindex $line 1]
        }
      }
      .gate {
        set gate $line
      }
      .cname {
        lappend gates [lindex $line 1] $gate
      }
    }
  }
  foreach {name gate} $gates {
    set type [lindex $gate 1]
    set cell_type($name) $type
    set pins {}
    foreach connection [lrange $gate 2 end] {
      regexp {^([^=]+)=(.*)$} $connection -> pin net
      while {[dict exists $alias $net]} {
        set net [dict get $alias $net]
      }
      set output [expr {$pin in [dict get $model_outputs $type]}]
      lappend pins $pin $net $output
      if {$output} {
        set driver($net) [list $name $pin]
      }
    }
    set cell_pins($name) $pins
  }
}

proc cell_inputs {cell} {
  set nets {}
  foreach {pin net output} $::cell_pins($cell) {
    if {!$output} {
      lappend nets $pin $net
    }
  }
  return $nets
}

proc cell_class {cell} {
  set type $::cell_type($cell)
  if {[string match DFF* $type]} {
    return flop
  }
  return [expr {[string match *_ASAP7_75t_* $type] ? "gate" : "instance"}]
}

proc register {cell} {
  return [lindex [split $cell $] 0]
}

# Each net gets its value under 16384 patterns. Ports, flops, submodule outputs and
# macro outputs take patterns seeded by their names, so that a function of them has the
# same value in both netlists, however synthesis built it. In half of the patterns a bit
# takes the value seeded by its index alone, so that every bus holds the same word:
# random patterns alone almost never make two 16-bit counters equal, and a compare
# such as the fetch's block count would look constant.
set width 16384
set mask [expr {(1 << $width) - 1}]
set functions {
  AND2 {$A & $B}
  NAND2 {$mask ^ ($A & $B)}
  OR2 {$A | $B}
  NOR2 {$mask ^ ($A | $B)}
  XOR2 {$A ^ $B}
  INV {$mask ^ $A}
  BUF {$A}
  AO21 {($A1 & $A2) | $B}
  AO22 {($A1 & $A2) | ($B1 & $B2)}
  OA21 {($A1 | $A2) & $B}
  OA22 {($A1 | $A2) & ($B1 | $B2)}
  TIELO {0}
  TIEHI {$mask}
}

proc random_bits {seed bits} {
  set state 14695981039346656037
  foreach char [split $seed {}] {
    set state [expr {(($state ^ [scan $char %c]) * 1099511628211) & 0xffffffffffffffff}]
  }
  set value 0
  for {set word 0} {$word < $bits / 32} {incr word} {
    set state [expr {(6364136223846793005 * $state + 1442695040888963407) & 0xffffffffffffffff}]
    set value [expr {($value << 32) | ($state >> 32)}]
  }
  return $value
}

proc leaf_value {name} {
  set half [expr {$::width / 2}]
  set index [regexp -inline {\[\d+\]$} $name]
  return [expr {([random_bits $name $half] << $half) | [random_bits "bit $index" $half]}]
}

# values are compared by their remainder modulo a 61-bit prime, since turning a value
# into a string for a dictionary key takes far longer
proc fingerprint {value} {
  return [expr {$value % 2305843009213693951}]
}

proc net_value {net} {
  global values driver cell_type functions mask
  if {[dict exists $values $net]} {
    return [dict get $values $net]
  }
  if {![info exists driver($net)]} {
    set value [leaf_value "port $net"]
  } else {
    lassign $driver($net) cell pin
    switch [cell_class $cell] {
      flop {
        set value [leaf_value "flop [register $cell]"]
      }
      instance {
        set value [leaf_value "pin $cell/$pin"]
      }
      default {
        set kind [regsub {x\d+$} [regsub {_ASAP7_75t_\w+$} $cell_type($cell) {}] {}]
        if {![dict exists $functions $kind]} {
          error "change_kit: no function for $cell_type($cell)"
        }
        foreach {input net_in} [cell_inputs $cell] {
          set $input [net_value $net_in]
        }
        set value [expr [dict get $functions $kind]]
      }
    }
  }
  dict set values $net $value
  return $value
}

# endpoints: flop data inputs, submodule and macro inputs, module outputs
proc endpoints {} {
  global cell_type outputs
  set ends [dict create]
  foreach cell [array names cell_type] {
    switch [cell_class $cell] {
      flop {
        dict set ends "flop [register $cell]" [dict get [cell_inputs $cell] D]
      }
      instance {
        foreach {pin net} [cell_inputs $cell] {
          dict set ends "pin $cell/$pin" $net
        }
      }
    }
  }
  foreach port $outputs {
    dict set ends "port $port" $port
  }
  return $ends
}

# A value that looks constant may be a compare that the patterns never meet, so it
# matches only a net that a tie cell drives, through buffers at most.
proc tied {net} {
  global driver cell_type
  while {[info exists driver($net)]} {
    set cell [lindex $driver($net) 0]
    if {[string match TIE* $cell_type($cell)]} {
      return 1
    }
    if {![string match BUF* $cell_type($cell)]} {
      return 0
    }
    set net [dict get [cell_inputs $cell] A]
  }
  return 0
}

proc looks_constant {net} {
  set value [net_value $net]
  return [expr {($value == 0 || $value == $::mask) && ![tied $net]}]
}

# The gates that an endpoint needs beyond the frozen module: from the endpoint back,
# up to the nets whose value some net of the frozen module already has. With cut at
# zero, the whole fan-in cone up to flops, submodules, macros and ports.
proc needed {net known cut} {
  global driver
  set cells [dict create]
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    if {$cut && [dict exists $known [fingerprint [net_value $net]]] && ![looks_constant $net]} continue
    if {![info exists driver($net)]} continue
    set cell [lindex $driver($net) 0]
    if {[dict exists $cells $cell] || [cell_class $cell] ne "gate"} continue
    dict set cells $cell 1
    foreach {pin input} [cell_inputs $cell] {
      lappend pending $input
    }
  }
  return [dict keys $cells]
}

proc kind {cell} {
  set kind [regsub {_ASAP7_75t_\w+$} $::cell_type($cell) {}]
  return [expr {$kind eq "DFFHQNx1" ? "SDFHx1" : $kind}]
}

# Added are the new registers' flops and the gates that the endpoints need. Whole cones
# are the fan-in cones of the endpoints whose function the change alters. Counts are per
# module, and every module that the revision changes has one instance in the tile.
interp recursionlimit {} 100000
set synthesized [dict create]
set cones [dict create]
set report [open $out/change_kit.txt w]
foreach module $changed_modules {
  set known [dict create]
  set base_ends [dict create]
  if {[file exists $out/base/$module.blif]} {
    load_netlist $out/base/$module.blif $module
    set values [dict create]
    foreach net [array names driver] {
      dict set known [fingerprint [net_value $net]] 1
    }
    foreach port $inputs {
      dict set known [fingerprint [net_value $port]] 1
    }
    set base_ends [dict map {end net} [endpoints] {fingerprint [net_value $net]}]
  }

  load_netlist $out/rne/$module.blif $module
  set values [dict create]
  set added [dict create]
  set whole [dict create]
  foreach cell [array names cell_type] {
    if {[cell_class $cell] eq "flop" && ![dict exists $base_ends "flop [register $cell]"]} {
      dict set added $cell 1
      dict set whole $cell 1
    }
  }
  puts $report $module
  set groups [dict create]
  foreach {end net} [endpoints] {
    if {[looks_constant $net]} {
      error "change_kit: $module $end looks constant under every pattern, so its change cannot be judged"
    }
    if {[dict exists $base_ends $end] && [dict get $base_ends $end] == [fingerprint [net_value $net]]} continue
    set group "[regsub {\[\d+\]$} $end {}] [expr {[dict exists $base_ends $end] ? "changed" : "new"}]"
    dict lappend groups $group {*}[needed $net $known 1]
    foreach cell [needed $net $known 0] {
      dict set whole $cell 1
    }
  }
  dict for {group cells} $groups {
    set cells [lsort -unique $cells]
    puts $report [format "  %-40s %4d gates added" $group [llength $cells]]
    foreach cell $cells {
      dict set added $cell 1
    }
  }
  foreach cell [dict keys $added] {
    dict incr synthesized [kind $cell]
  }
  foreach cell [dict keys $whole] {
    dict incr cones [kind $cell]
  }
}
puts $report "added: $synthesized"
puts $report "whole cones: $cones"
close $report

# both counts in the kit's kinds
proc in_kit {counts} {
  global kit_kinds kit_equivalents
  set mapped [dict create]
  dict for {kind count} $counts {
    if {$kind in $kit_kinds} {
      dict incr mapped $kind $count
    } elseif {[dict exists $kit_equivalents $kind]} {
      foreach equivalent [dict get $kit_equivalents $kind] {
        dict incr mapped $equivalent $count
      }
    } else {
      error "change_kit: $kind has no equivalent in the kit"
    }
  }
  return $mapped
}
set synthesized [in_kit $synthesized]
set hand [in_kit $eco_gates]

set channel [open $table w]
puts $channel "# generated by make change-kit (tclsh flow/bcu_tile/change_kit_table.tcl, with yosys -c flow/bcu_tile/change_kit.tcl for each changed module)"
puts $channel "kind\tsynthesized\thand\tspare"
set totals {0 0 0}
foreach kind $kit_kinds {
  set counts {}
  foreach source [list $synthesized $hand] {
    lappend counts [expr {[dict exists $source $kind] ? [dict get $source $kind] : 0}]
  }
  lappend counts [expr {2 * max([lindex $counts 0], [lindex $counts 1])}]
  puts $channel "$kind\t[join $counts \t]"
  set totals [lmap total $totals count $counts {expr {$total + $count}}]
}
puts $channel "total\t[join $totals \t]"
close $channel
puts "change_kit: [lindex $totals 0] cells synthesized, [lindex $totals 1] by hand, [lindex $totals 2] spares, in $table"
