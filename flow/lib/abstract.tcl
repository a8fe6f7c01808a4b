source [file join [file dirname [info script]] open.tcl]
read_db $build/$::env(SOURCE).odb
source $platform/setRC.tcl

# the port driver would count into every arc of the view, so the view's SDC goes without it
set sdc [open $repo/constraints/${level}_func.sdc]
set text [regsub -all -line {^set_driving_cell .*$} [read $sdc] {}]
close $sdc
set view_sdc [open $build/view.sdc w]
puts $view_sdc $text
close $view_sdc
read_sdc $build/view.sdc
# the view keeps the scan arcs for the shift mode of the level above
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement
write_timing_model -library_name ${design}_$corners -cell_name $design $build/${design}_$corners.lib
if {$corners eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
}
