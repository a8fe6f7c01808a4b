source [file join [file dirname [info script]] open.tcl]
source $repo/flow/lib/report.tcl
source $repo/flow/lib/timing.tcl
set ::clock_tree_built 1

# the routed database of the level, with parasitics extracted from its wires
open_stage [file dirname $build]/5_route.odb
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_3_routed.spef
foreach corner $corners {
  read_spef -corner $corner $build/5_3_routed.spef
}
report_timing_stage 5_3_routed

# Slew, setup and then hold where the routed wires and clocks left a miss. The route
# stage repairs hold on placement parasitics, which at the top put the north band's
# clock up to 60 ps early.
remove_fillers
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 5
detailed_placement
global_route -end_incremental

# Every signal wire is removed and routed again from the updated global routes. Kept,
# the old wires of the changed nets met the new ones in 450,000 markers at the router's
# first pass.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: wires of $cleared nets cleared"
detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1

# fill and supply connections as the route stage leaves them
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement
global_connect
write_db $build/5_route.odb

set markers 0
if {[file exists $build/reports/5_route_drc.rpt]} {
  set report [open $build/reports/5_route_drc.rpt]
  set markers [regexp -all {violation type} [read $report]]
  close $report
}
puts "eco: $markers markers from the router"
if {$markers > 0} {
  error "the repaired layout has $markers markers"
}
