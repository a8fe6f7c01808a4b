name,figure,value
bcu_tile,bench_poly_cycles,589948
bcu_tile,bench_stream_end_ns,25302
bcu_tile,bench_stream_start_ns,19418
bcu_tile,cell_area_um2,6876.86
bcu_tile,core_area_um2,14498.4
bcu_tile,die_area_um2,15013
bcu_tile,excepted_endpoints,0
bcu_tile,exceptions,2
bcu_tile,hold_slack_ns,0.01395
bcu_tile,period_ns,1
bcu_tile,power_mw,47.0688
bcu_tile,setup_slack_ns,0.060742
bcu_tile,synth_cells,47124
bcu_tile,timed_endpoints,19566
bcu_tile,wire_length_um,198767
