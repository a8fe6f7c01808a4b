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
set sdc [open $repo/constraints/${level}_func.sdc]
set text [regsub -all -line {^set_driving_cell .*$} [read $sdc] {}]
close $sdc
set view_sdc [open $build/views_func.sdc w]
puts $view_sdc $text
close $view_sdc
set ::clock_tree_built 1
read_sdc $build/views_func.sdc
unset_case_analysis [get_ports scan_en]

# Slews at the pins, in ps, over which the view is written. The maximum is each input's
# max_transition in the view, so the level above is held to it; the clock range covers
# the top's tree at the tiles' clock pins (r11: 48 to 58 ps at SS, 25 to 32 ps at FF).
set view_input_slew {SS {min 5 max 100} TT {min 5 max 100} FF {min 5 max 100}}
set view_clock_slew {SS {min 35 max 70} TT {min 25 max 55} FF {min 18 max 40}}
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs [get_full_name $port]
  }
}
set_input_transition -max [dict get $view_input_slew $corners max] [get_ports $data_inputs]
set_input_transition -min [dict get $view_input_slew $corners min] [get_ports $data_inputs]
set_input_transition -max [dict get $view_clock_slew $corners max] [get_ports $clock_ports]
set_input_transition -min [dict get $view_clock_slew $corners min] [get_ports $clock_ports]
read_spef $build/${design}_$corners.spef

write_timing_model -library_name ${design}_$corners -cell_name $design $build/${design}_$corners.lib

# The model's setup and hold arcs leave out the 5% derates, which flat timing
# applies to the data path and the clock insertion inside the block. Each arc
# gets the difference that the derates make to its worst path.
foreach port $data_inputs {
  set paths [find_timing_paths -from [get_ports $port] -group_path_count 1]
  if {[llength $paths] > 0} {
    set_input_delay 0 -clock [get_property [lindex $paths 0] startpoint_clock] [get_ports $port]
  }
}
proc check_value {port edge delay} {
  set paths [find_timing_paths -${edge}_through [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [expr {-[get_property [lindex $paths 0] slack]}]
}
proc check_values {ports} {
  set values {}
  foreach port $ports {
    foreach edge {rise fall} {
      foreach delay {max min} {
        dict set values $port $edge $delay [check_value $port $edge $delay]
      }
    }
  }
  return $values
}
set derated [check_values $data_inputs]
foreach kind {cell_delay net_delay} {
  set_timing_derate -early 1.0 -$kind
  set_timing_derate -late 1.0 -$kind
}
set_timing_derate -early 1.0 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.0 -cell_delay [get_lib_cells */fakeram7_256x32]
set nominal [check_values $data_inputs]

# A clock-to-output arc holds one delay, the latest path's. The fast view, which
# times hold, gives each output its earliest path instead (out_valid's is 70 ps
# shorter at FF).
proc output_arrival {port edge delay} {
  set paths [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    return ""
  }
  return [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
}
set shifts {}
if {$corners eq "FF"} {
  foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set latest [output_arrival $name $edge max]
      set earliest [output_arrival $name $edge min]
      if {$latest ne "" && $earliest ne ""} {
        dict set shifts $name $edge [expr {$earliest - $latest}]
      }
    }
  }
}
source $repo/flow/lib/view_derate.tcl
derate_view_checks $build/${design}_$corners.lib $derated $nominal $build/reports/view_derate_$corners.txt \
  [dict get $view_input_slew $corners max] $clock_ports [dict get $view_clock_slew $corners max]
if {$corners eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design.lef
  write_verilog -remove_cells [concat {*}[lmap vt $vt_tags {list FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt}]] $build/$design.v
}
if {[dict size $shifts] > 0} {
  shift_output_arcs $build/${design}_$corners.lib $shifts $build/reports/view_outputs_$corners.txt
}
