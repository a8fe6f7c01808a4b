create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so its arcs carry 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x32]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x32]

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# north edge, driven from the top's broadcast and input slice registers
set north_inputs [get_ports {bc_reset bc_valid bc_cmd[*] bc_addr[*] bc_data[*] in_data[*] in_valid}]
set_input_delay {*}$outside -max 200 $north_inputs
set_input_delay {*}$outside -min 0 $north_inputs
set_output_delay {*}$outside -max 450 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# south edge, toward the top's output slice
set_input_delay {*}$outside -max 200 [get_ports st_stall]
set_input_delay {*}$outside -min 0 [get_ports st_stall]
set_output_delay {*}$outside -max 200 [get_ports {out_data[*]}]
set_output_delay {*}$outside -min 0 [get_ports {out_data[*]}]
set_output_delay {*}$outside -max 450 [get_ports out_valid]
set_output_delay {*}$outside -min 0 [get_ports out_valid]

# scan, through the lockup latch that opens at the falling edge ahead of this tile
set_input_delay {*}$outside -max 200 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max 5500 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 4000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
