source [file join [file dirname [info script]] open.tcl]
source $repo/flow/lib/report.tcl
source $repo/flow/lib/timing.tcl
set ::clock_tree_built 1
# the route stage's database, or that of a repair after it
set routed [expr {[info exists ::env(ROUTED)] ? $::env(ROUTED) : "5_route"}]
open_stage $build/$routed.odb
set_propagated_clock [all_clocks]

# database, DEF and netlist go out before extraction, which drops the router's patches
write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog -remove_cells [concat {*}[lmap vt $vt_tags {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]] $build/6_final.v

# parasitics from the platform's extraction rules, read at each corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build/6_final.spef
}
report_timing_stage 6_final
