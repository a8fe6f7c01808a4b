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
bcu_tile_rne,bench_poly_cycles,589948
bcu_tile_rne,bench_stream_end_ns,25302
bcu_tile_rne,bench_stream_start_ns,19418
bcu_tile_rne,cell_area_um2,6895.76
bcu_tile_rne,core_area_um2,14498.4
bcu_tile_rne,die_area_um2,15013
bcu_tile_rne,eco_cells,153
bcu_tile_rne,excepted_endpoints,0
bcu_tile_rne,exceptions,2
bcu_tile_rne,hold_slack_ns,0.012718
bcu_tile_rne,period_ns,1
bcu_tile_rne,power_mw,47.2318
bcu_tile_rne,setup_slack_ns,0.051623
bcu_tile_rne,synth_cells,47181
bcu_tile_rne,timed_endpoints,19694
bcu_tile_rne,wire_length_um,202504
bcu_top,bench_poly_cycles,589948
bcu_top,bench_stream_end_ns,25302
bcu_top,bench_stream_start_ns,19418
bcu_top,cell_area_um2,3051.73
bcu_top,core_area_um2,136632
bcu_top,die_area_um2,138913
bcu_top,excepted_endpoints,316
bcu_top,exceptions,18
bcu_top,hold_slack_ns,0.011313
bcu_top,max_delays_ns,1
bcu_top,period_ns,1
bcu_top,power_mw,387.013
bcu_top,setup_slack_ns,0
bcu_top,synth_cells,13764
bcu_top,timed_endpoints,14748
bcu_top,wire_length_um,223461
bcu_top_rne,bench_poly_cycles,589948
bcu_top_rne,bench_stream_end_ns,25302
bcu_top_rne,bench_stream_start_ns,19418
bcu_top_rne,cell_area_um2,3051.73
bcu_top_rne,core_area_um2,136632
bcu_top_rne,die_area_um2,138913
bcu_top_rne,eco_cells,0
bcu_top_rne,excepted_endpoints,316
bcu_top_rne,exceptions,18
bcu_top_rne,hold_slack_ns,0.01147
bcu_top_rne,max_delays_ns,1
bcu_top_rne,period_ns,1
bcu_top_rne,power_mw,388.312
bcu_top_rne,setup_slack_ns,0
bcu_top_rne,synth_cells,13764
bcu_top_rne,timed_endpoints,14748
bcu_top_rne,wire_length_um,223461
