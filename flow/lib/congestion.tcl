source [file join [file dirname [info script]] open.tcl]
source $repo/flow/lib/report.tcl
open_stage $build/3_place.odb

# a global route that is only reported, never kept
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer
set_global_routing_layer_adjustment M2-$top_routing_layer 0.25
set congestion $build/reports/3_place_congestion.rpt
file delete $congestion
global_route -allow_congestion -congestion_report_file $congestion

# slack with global route parasitics
estimate_parasitics -global_routing
set summary [open $build/reports/3_place_route.txt w]
puts $summary [expr {[file exists $congestion] ? "overflow: see [file tail $congestion]" : "overflow: none"}]
foreach line [slack_lines] {
  puts $summary $line
}
close $summary
