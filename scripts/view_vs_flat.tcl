source [file join [file dirname [info script]] .. flow lib kit.tcl]

proc fail {message} {
  puts "VIEW_VS_FLAT FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "cannot run: $name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    fail "cannot run: missing file $path"
  }
  return $path
}

# Worst slack of the paths through a tile pin. In the view it is the pin's own; in the
# flat netlist a hierarchical pin has no timing node, so an input takes the worst of the
# tile's loads on its net and an output the worst of the top's loads on its net.
proc worst {pin delay} {
  set name [get_full_name $pin]
  if {$::level eq "flat"} {
    if {[get_property $pin direction] eq "input"} {
      set net [get_nets -quiet $name]
    } else {
      set net [get_nets -quiet -of_objects $pin]
    }
    if {$net eq ""} {
      return "-"
    }
    set pins [get_pins -quiet -of_objects $net -filter "direction == input && is_hierarchical == 0"]
  } else {
    set pins [list $pin]
  }
  set worst ""
  foreach load $pins {
    set slack [get_property $load slack_$delay]
    if {[string is double -strict $slack] && abs($slack) < 1e6 && ($worst eq "" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
}

set level [setting LEVEL]
set corner [setting CORNER]
set mode [setting MODE]
set top_netlist [readable [setting TOP_NETLIST]]
set top_spef [readable [setting TOP_SPEF]]
set sdc [readable [setting TOP_SDC]]
set out [setting OUT]
suppress_msg 1111
suppress_msg 1212

# the tiles as their netlist and parasitics, or as their Liberty view
foreach lib [corner_libs $corner] {
  read_liberty [readable $lib]
}
if {$level eq "flat"} {
  read_verilog [readable [setting TILE_NETLIST]]
} else {
  read_liberty [readable [setting TILE_LIB]]
}
read_verilog $top_netlist
link_design bcu_top
set tiles [get_cells u_tile*]

proc read_parasitics {} {
  read_spef $::top_spef
  if {$::level eq "flat"} {
    foreach tile $::tiles {
      read_spef -path [get_full_name $tile] [readable [setting TILE_SPEF]]
    }
  }
}
read_parasitics
set clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]
read_parasitics

# one row for each data pin of each tile
set stream [open $out w]
puts $stream "pin\tdirection\tsetup_ps\thold_ps\tslew_ps"
foreach tile $tiles {
  foreach pin [get_pins -of_objects $tile] {
    set name [get_full_name $pin]
    if {[regexp {/(clk|scan_en|VDD|VSS)$} $name]} continue
    set slew [expr {$level eq "view" ? [format %.1f [get_property $pin slew_max]] : "-"}]
    puts $stream "$name\t[get_property $pin direction]\t[worst $pin max]\t[worst $pin min]\t$slew"
  }
}
close $stream
puts "view_vs_flat $level $mode $corner: [llength $tiles] tiles, rows in $out"
