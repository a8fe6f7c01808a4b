source [file join [file dirname [info script]] .. flow lib kit.tcl]

proc fail {message} {
  puts "FLAT_TIMING FAIL: $message"
  exit 1
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    fail "cannot run: $name is not set"
  }
  return $default
}

proc readable {path} {
  if {![file readable $path]} {
    fail "cannot run: missing file $path"
  }
  return $path
}

# the figure that a level's sign-off run gave for this mode and corner
proc level_slack {report word} {
  if {$report eq "none"} {
    return "not given"
  }
  set stream [open [readable $report]]
  set text [read $stream]
  close $stream
  set key "${word}_slack_${::mode}_${::corner}_ns"
  if {[regexp "\"$key\": (\[-0-9.eE+\]+)" $text -> value]} {
    return [format "%.3f ns" $value]
  }
  return "not in its report"
}

# an unloaded net needs no parasitics
proc has_loads {name} {
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  }
  if {$net eq ""} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] > 0}]
}

# the top's parasitics, then the one tile view for every copy
proc read_parasitics {} {
  if {[catch {
    read_spef [readable $::top_spef]
    for {set tile 0} {$tile < 8} {incr tile} {
      read_spef -path u_tile$tile [readable $::tile_spef]
    }
  } error]} {
    fail "cannot run: $error"
  }
}

set mode [setting MODE]
set corner [setting CORNER]
set top_netlist [readable [setting TOP_NETLIST]]
set tile_netlist [readable [setting TILE_NETLIST]]
set top_spef [setting TOP_SPEF none]
set tile_spef [setting TILE_SPEF none]
set out [setting OUT $repo/build/checks/flat_timing]
set sdc [readable $repo/constraints/bcu_top_$mode.sdc]
if {$corner ni {SS FF}} {
  fail "cannot run: CORNER is $corner, not SS or FF"
}
file mkdir $out

# the kit's libraries differ in arc names between corners, and some have arcs
# from output pins, neither of which matters here
suppress_msg 1111
suppress_msg 1212

# libraries and netlists, the tiles as their own netlists
if {[catch {
  foreach lib [corner_libs $corner] {
    read_liberty [readable $lib]
  }
  read_verilog $tile_netlist
  read_verilog $top_netlist
  link_design bcu_top
} error]} {
  fail "cannot run: $error"
}
set tiles [get_cells -quiet u_tile*]
if {[llength $tiles] != 8} {
  fail "cannot run: [llength $tiles] tile instances in the top netlist, not 8"
}

# parasitics of each level
set parasitics [expr {$top_spef ne "none" || $tile_spef ne "none"}]
if {$parasitics} {
  if {$top_spef eq "none" || $tile_spef eq "none"} {
    fail "cannot run: give both TOP_SPEF and TILE_SPEF, or neither"
  }
  read_parasitics
  with_output_to_variable coverage {report_parasitic_annotation -report_unannotated}
  set stream [open $out/${mode}_${corner}_annotation.rpt w]
  puts $stream $coverage
  close $stream
  if {![regexp {Found \d+ unannotated drivers} $coverage]} {
    fail "cannot run: no annotation summary from report_parasitic_annotation"
  }
  set missing {}
  foreach line [split $coverage "\n"] {
    set name [string trim $line]
    if {$name ne "" && ![string match "Found *" $name] && [has_loads $name]} {
      lappend missing $name
      if {[llength $missing] == 3} break
    }
  }
  if {[llength $missing] > 0} {
    regexp {Found (\d+) unannotated} $coverage -> count
    fail "loaded nets lack parasitics, such as [join $missing {, }] ($count drivers unannotated, loaded or not)"
  }
}

# constraints as the sign-off run reads them, with the clocks propagated, or ideal
# for netlists from before the clock tree
set clocks [setting CLOCKS propagated]
if {$clocks ni {propagated ideal}} {
  fail "cannot run: CLOCKS is $clocks, not propagated or ideal"
}
set clock_tree_built [expr {$clocks eq "propagated"}]
if {[catch {read_sdc $sdc} error]} {
  fail "cannot run: $error"
}
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
# the tiles' SRAMs have a typical view only, so their arcs carry 10% each way as in
# the tile's own constraints, which the flat run does not read
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# the port loads that the constraints set reach nets already reduced for the
# clock arrival query only once the parasitics are read again
if {$parasitics} {
  read_parasitics
}

# worst slack and paths
set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $out/${mode}_${corner}_hold.rpt
if {![string is double -strict $setup] || ![string is double -strict $hold] || abs($setup) > 1e6 || abs($hold) > 1e6} {
  fail "cannot run: no timed path (setup $setup, hold $hold)"
}

set tile_report [setting TILE_REPORT none]
set top_report [setting TOP_REPORT none]
puts "flat_timing: $mode at $corner, [expr {$parasitics ? {top and tile parasitics} : {no parasitics}}], $clocks clocks, paths in $out"
puts [format "%-6s %-16s %-16s" "" setup hold]
puts [format "%-6s %-16s %-16s" flat [format "%.3f ns" $setup] [format "%.3f ns" $hold]]
puts [format "%-6s %-16s %-16s" tile [level_slack $tile_report setup] [level_slack $tile_report hold]]
puts [format "%-6s %-16s %-16s" top [level_slack $top_report setup] [level_slack $top_report hold]]
set figures [format "%s %s setup %.3f ns, hold %.3f ns" $mode $corner $setup $hold]
if {$setup < 0 || $hold < 0} {
  fail $figures
}
puts "FLAT_TIMING PASS: $figures"
exit 0
