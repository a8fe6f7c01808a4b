source [file join [file dirname [info script]] open.tcl]
source $repo/flow/lib/report.tcl
source $repo/flow/lib/timing.tcl
source $repo/flow/lib/incremental.tcl
set ::clock_tree_built 1
set database $build/5_route.odb

# Parasitics come before the SDC, which picks the register that the port delays count from
# as it is read, as in the top's repair stage. Picked on the placement estimate, the
# register made this stage read 8.2 ps of hold at FF on the first 1.2 base where the
# final report, extracted first, read 4.8 ps on the same ports.
read_db $database
source $platform/setRC.tcl
extract_copy 5_3_hold_1 $database
read_flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

remove_fillers
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25

# Hold that the route stage left short of the level's margin is repaired on the extracted
# wires, and the router routes again only the nets that the repair changed.
for {set pass 1} {$pass <= 3} {incr pass} {
  if {$pass > 1} {
    extract_copy 5_3_hold_$pass $database
  }
  report_timing_stage 5_3_hold_$pass
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$hold >= $eco_hold_margin} {
    puts [format "hold eco: pass %d, worst hold %.1f ps, nothing to repair" $pass $hold]
    break
  }
  set before [layout_state]
  global_route -start_incremental
  repair_hold -hold_margin $eco_hold_margin -max_buffer_percent 5
  detailed_placement
  global_route -end_incremental
  if {[clear_changed_wires $before] == 0} {
    puts "hold eco: pass $pass changed no net"
    break
  }
  file delete $build/reports/5_3_hold_drc.rpt
  detailed_route -output_drc $build/reports/5_3_hold_drc.rpt -droute_end_iter 64 -verbose 1
  set database $build/5_3_hold_$pass.odb
  write_db $database
}

# fill and supply connections as the route stage leaves them
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement
global_connect
write_db $build/5_3_hold.odb

set markers 0
if {[file exists $build/reports/5_3_hold_drc.rpt]} {
  set report [open $build/reports/5_3_hold_drc.rpt]
  set markers [regexp -all {violation type} [read $report]]
  close $report
}
puts "hold eco: $markers markers from the router"
if {$markers > 0} {
  error "the repaired layout has $markers markers"
}
