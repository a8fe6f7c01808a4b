source [file join [file dirname [info script]] open.tcl]
source $repo/flow/lib/report.tcl
source $repo/flow/lib/timing.tcl
set ::clock_tree_built 1
open_stage $build/4_cts.odb
set_propagated_clock [all_clocks]

# Hold is repaired on placement parasitics, with a margin of the level's for the routed
# wires, since each buffer that repair inserts on global-route parasitics reroutes its
# nets, which took the top half an hour for its first 40 of 3,050 endpoints.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_hold -hold_margin $route_hold_margin -max_buffer_percent $route_hold_buffer_percent
detailed_placement

# global route, which stops on any overflow
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer [expr {[info exists route_layer_adjustment] ? $route_layer_adjustment : 0.25}]
global_route -congestion_iterations 100 -congestion_report_file $build/reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_timing_stage 5_1_global_route

# Slew, wire length and setup with routed parasitics, where the level repairs before
# detailed routing (the top repairs after it, on extracted parasitics, since its bands
# leave the nets that repair adds no room but detours through the channels).
if {![info exists route_repair_global] || $route_repair_global} {
  # the nets that slew repair splits are routed again before setup repair reads them
  repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 100
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing

  # setup, then slew once more, since setup repair can move a load tree behind one buffer
  # (360 um of wire and 0.68 ns of slew on one net of the top)
  repair_timing -setup -repair_tns 100
  level_step route
  repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 100
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $build/reports/5_1_congestion_repair.rpt
  estimate_parasitics -global_routing
  report_timing_stage 5_1_repair
}

# detailed route
detailed_route -output_drc $build/reports/5_route_drc.rpt -droute_end_iter 64 -verbose 1

write_db $build/5_2_route.odb

# every row filled with the kit's filler cells, each Vt beside its own kind, which add nothing above M1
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
puts "route: $markers markers from the router"
if {$markers > 0} {
  error "the routed layout has $markers markers"
}
