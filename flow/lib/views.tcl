source [file join [file dirname [info script]] open.tcl]
read_db $build/6_final.odb
set_propagated_clock [all_clocks]

# parasitics of this corner's session, before the SDC measures the tree's mean arrival
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/${design}_$corners.spef
read_spef $build/${design}_$corners.spef

# The port driver would count into every arc of the view, so its SDC goes without it.
# The view keeps the scan arcs for the shift mode of the level above.
set sdc [open $repo/constraints/${design}_func.sdc]
set text [regsub -all -line {^set_driving_cell .*$} [read $sdc] {}]
close $sdc
set view_sdc [open $build/views_func.sdc w]
puts $view_sdc $text
close $view_sdc
set ::clock_tree_built 1
read_sdc $build/views_func.sdc
unset_case_analysis [get_ports scan_en]
read_spef $build/${design}_$corners.spef

write_timing_model -library_name ${design}_$corners -cell_name $design $build/${design}_$corners.lib
if {$corners eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  write_verilog -remove_cells [concat {*}[lmap vt $vt_tags {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]] $build/$design.v
}
