name,figure,value
bcu_tile,bench_poly_cycles,589948
bcu_tile,bench_stream_end_ns,25302
bcu_tile,bench_stream_start_ns,19418
bcu_tile,cell_area_um2,6573.39
bcu_tile,core_area_um2,14498.4
bcu_tile,die_area_um2,15013
bcu_tile,excepted_endpoints,0
bcu_tile,exceptions,2
bcu_tile,hold_slack_ns,0.009813
bcu_tile,period_ns,1
bcu_tile,power_mw,46.6407
bcu_tile,setup_slack_ns,0.051063
bcu_tile,synth_cells,47124
bcu_tile,timed_endpoints,19566
bcu_tile,wire_length_um,195600
bcu_tile_rne,bench_poly_cycles,589948
bcu_tile_rne,bench_stream_end_ns,25302
bcu_tile_rne,bench_stream_start_ns,19418
bcu_tile_rne,cell_area_um2,6573.39
bcu_tile_rne,core_area_um2,14498.4
bcu_tile_rne,die_area_um2,15013
bcu_tile_rne,eco_cells,0
bcu_tile_rne,excepted_endpoints,0
bcu_tile_rne,exceptions,2
bcu_tile_rne,hold_slack_ns,0.009749
bcu_tile_rne,period_ns,1
bcu_tile_rne,power_mw,46.7973
bcu_tile_rne,setup_slack_ns,0.049642
bcu_tile_rne,synth_cells,47181
bcu_tile_rne,timed_endpoints,19694
bcu_tile_rne,wire_length_um,199278
bcu_top,bench_poly_cycles,589948
bcu_top,bench_stream_end_ns,25302
bcu_top,bench_stream_start_ns,19418
bcu_top,cell_area_um2,2606.76
bcu_top,core_area_um2,136632
bcu_top,die_area_um2,138913
bcu_top,excepted_endpoints,316
bcu_top,exceptions,18
bcu_top,hold_slack_ns,0.010001
bcu_top,max_delays_ns,1
bcu_top,period_ns,1
bcu_top,power_mw,383.262
bcu_top,setup_slack_ns,0
bcu_top,synth_cells,13764
bcu_top,timed_endpoints,14748
bcu_top,wire_length_um,222538
bcu_top_rne,bench_poly_cycles,589948
bcu_top_rne,bench_stream_end_ns,25302
bcu_top_rne,bench_stream_start_ns,19418
bcu_top_rne,cell_area_um2,2606.76
bcu_top_rne,core_area_um2,136632
bcu_top_rne,die_area_um2,138913
bcu_top_rne,eco_cells,0
bcu_top_rne,excepted_endpoints,316
bcu_top_rne,exceptions,18
bcu_top_rne,hold_slack_ns,0.010001
bcu_top_rne,max_delays_ns,1
bcu_top_rne,period_ns,1
bcu_top_rne,power_mw,384.514
bcu_top_rne,setup_slack_ns,0
bcu_top_rne,synth_cells,13764
bcu_top_rne,timed_endpoints,14748
bcu_top_rne,wire_length_um,222538
