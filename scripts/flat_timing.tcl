source [file join [file dirname [info script]] .. flow lib kit.tcl]
set start [clock milliseconds]

proc fail {message} {
  puts "FLAT_TIMING FAIL: $message"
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

proc ns {seconds} {
  return [format "%.3f ns" [expr {$seconds * 1e9}]]
}

# a level's own worst slack in this mode and corner, from its sign-off report,
# which is only shown beside the flat figures and never judged
proc level_slack {report kind} {
  if {![file readable $report]} {
    return "not available"
  }
  set stream [open $report]
  set text [read $stream]
  close $stream
  if {[regexp "\"${kind}_slack_${::mode}_${::corner}_ns\": (\[-0-9.eE+\]+)" $text -> value]} {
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
  if {$net eq "" || $net eq "NULL"} {
    return 0
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $loads] + [llength $outputs] > 0}]
}

# the top's parasitics, then the one tile extraction for every copy
proc read_parasitics {} {
  if {[catch {
    read_spef $::top_spef
    foreach tile $::tiles {
      read_spef -path [get_full_name $tile] $::tile_spef
    }
  } error]} {
    fail "cannot run: $error"
  }
}

set mode [setting MODE]
set corner [setting CORNER]
if {$corner ni {SS FF}} {
  fail "cannot run: CORNER is $corner, not SS or FF"
}
set top_netlist [readable [setting TOP_NETLIST]]
set tile_netlist [readable [setting TILE_NETLIST]]
set top_spef [readable [setting TOP_SPEF]]
set tile_spef [readable [setting TILE_SPEF]]
set sdc [readable [setting TOP_SDC]]
set top_report [setting TOP_REPORT]
set tile_report [setting TILE_REPORT]
set out [setting OUT]
file mkdir $out

# the kit's libraries differ in arc names between corners, and some have arcs
# from output pins, neither of which matters here
suppress_msg 1111
suppress_msg 1212

# one corner per session, because a second corner's libraries would let a
# report mix the two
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
if {[llength $tiles] != 8 || [llength [get_cells -quiet -filter "ref_name == bcu_tile" u_tile*]] != 8} {
  fail "cannot run: [llength $tiles] tile instances of bcu_tile in the top netlist, not 8"
}

# every loaded net annotated
read_parasitics
with_output_to_variable coverage {report_parasitic_annotation -report_unannotated}
set stream [open $out/${mode}_${corner}_annotation.rpt w]
puts $stream $coverage
close $stream
if {![regexp {Found (\d+) unannotated drivers} $coverage -> unannotated]} {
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
  fail "loaded nets lack parasitics, such as [join $missing {, }] ($unannotated drivers unannotated, loaded or not)"
}

# constraints of the mode with the clock tree propagated
set clock_tree_built 1
if {[catch {read_sdc $sdc} error]} {
  fail "cannot run: $error"
}
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The tiles' SRAMs have a typical view only, so their arcs carry 10% each way.
# The tile's own constraints set this, but the flat run reads only the top's.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# Read the parasitics again, because the port loads that the constraints set are
# otherwise timed on nets reduced before them, for the clock arrival query.
read_parasitics

# slack and paths
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
foreach value [list $setup_wns $hold_wns $setup_tns $hold_tns] {
  if {![string is double -strict $value] || abs($value) > 1e-3} {
    fail "cannot run: no timed path (setup $setup_wns, hold $hold_wns)"
  }
}
report_checks -path_delay max -group_path_count 5 -sort_by_slack -digits 1 > $out/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 > $out/${mode}_${corner}_hold.rpt
report_tns -digits 1 > $out/${mode}_${corner}_tns.rpt

set seconds [expr {([clock milliseconds] - $start) / 1000}]
puts "flat_timing $mode $corner: top netlist with 8 tile netlists, their SPEF, $sdc, $seconds s, paths in $out"
puts [format "%-6s %-12s %-12s %-12s %-12s" "" "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
puts [format "%-6s %-12s %-12s %-12s %-12s" flat [ns $setup_wns] [ns $setup_tns] [ns $hold_wns] [ns $hold_tns]]
foreach {level report} [list tile $tile_report top $top_report] {
  puts [format "%-6s %-12s %-12s %-12s %-12s" $level [level_slack $report setup] "" [level_slack $report hold] ""]
}
set figures "$mode $corner setup WNS [ns $setup_wns] TNS [ns $setup_tns], hold WNS [ns $hold_wns] TNS [ns $hold_tns], $seconds s"
if {$setup_wns < 0 || $hold_wns < 0} {
  fail $figures
}
puts "FLAT_TIMING PASS: $figures"
exit 0
