source [file join [file dirname [info script]] open.tcl]
source $repo/flow/lib/timing.tcl
set ::clock_tree_built 1
set stage $::env(REPORT)

read_db $::env(DB)
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$stage.spef

# The SDC counts the port delays from the register nearest the mean clock arrival, which it
# picks as it is read, so the parasitics come first, as at sign-off. A session that read the
# SDC on an earlier tree keeps that tree's register: after the top's timing stage in r19 it
# was 13.6 ps late at FF, and hold there read +10.0 ps instead of +1.8 ps.
foreach corner $corners {
  read_spef -corner $corner $build/$stage.spef
}
read_flow_sdc
set_propagated_clock [all_clocks]

# scan_en into the reg_clk registers at the shift period, as in the timing stage
if {[llength [get_clocks -quiet reg_clk]]} {
  set_max_delay 10000 -from [get_ports scan_en] -to [get_clocks reg_clk]
}

report_timing_stage $stage
