source [file join [file dirname [info script]] open.tcl]
source $repo/flow/lib/report.tcl
source $repo/flow/lib/timing.tcl
open_stage $build/3_place.odb

# clock wires estimated at the RC of the layers they take, well below the
# platform's average of 51 ohm/um
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$top_routing_layer -clock M4-$top_routing_layer

# the level's own tree
source $repo/flow/$design/clock.tcl
level_step tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_timing_stage 4_1_tree

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_flow_sdc
estimate_parasitics -placement

# setup at both corners; hold waits for the route stage, which repairs it once at the
# level's margin
repair_design -slew_margin 10 -cap_margin 10 -max_wire_length 100
repair_timing -setup -repair_tns 100
level_step cts
detailed_placement
check_placement
estimate_parasitics -placement
report_timing_stage 4_cts

write_db $build/4_cts.odb
