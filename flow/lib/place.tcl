source [file join [file dirname [info script]] open.tcl]
source $repo/flow/lib/scan.tcl
source $repo/flow/lib/report.tcl
source $repo/flow/lib/vt.tcl
source $repo/flow/lib/picture.tcl
open_stage $build/2_floorplan.odb

# global placement
set_routing_layers -signal M2-$top_routing_layer -clock M2-$top_routing_layer
global_placement -timing_driven -routability_driven -density $place_density

# scan chains by location
source $repo/flow/$design/scan.tcl

# one tie cell for each constant input, since repair never buffers a tie net; this
# follows the stitching, which frees the scan outputs' ties
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}

# every endpoint constrained, the scan inputs included now
if {![check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks]} {
  error "timing constraints are incomplete"
}

# slew, capacitance and fanout
estimate_parasitics -placement
repair_design
detailed_placement
estimate_parasitics -placement
report_stage 3_1_design

# setup at both corners, then SLVT back within its share and a second pass without it
repair_timing -setup -repair_tns 100
limit_slvt $slvt_limit
set_dont_use [get_lib_cells */*_SL]
repair_timing -setup -repair_tns 100 -skip_vt_swap -skip_crit_vt_swap
level_step place

# slews that timing repair left behind
repair_design
detailed_placement
estimate_parasitics -placement
report_stage 3_place

# every supply pin on the grid
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "$net has unconnected shapes or pins"
  }
}

write_db $build/3_place.odb
write_picture $build/reports/3_place.png 1200
if {[info exists picture_detail]} {
  write_picture $build/reports/3_place_detail.png 1200 $picture_detail
}
check_placement

