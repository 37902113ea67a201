name,figure,value
kvt,bench_cycles,34204
kvt,bench_hit_latency_cycles,10
kvt,bench_moving_key_latency_cycles,10
kvt,bench_retrieve_rate,0.5
kvt,cell_area_um2,13886.3
kvt,core_area_um2,66637
kvt,die_area_um2,66637
kvt,excepted_endpoints,332
kvt,exceptions,10
kvt,hold_slack_ns,0.005171
kvt,max_delays_ns,11
kvt,period_ns,1
kvt,power_mw,115.535
kvt,setup_slack_ns,0.083483
kvt,synth_cells,70626
kvt,timed_endpoints,82674
kvt,wire_length_um,1.1212e+06
kvt_1100,bench_cycles,34021
kvt_1100,bench_hit_latency_cycles,10
kvt_1100,bench_moving_key_latency_cycles,10
kvt_1100,bench_retrieve_rate,0.5
kvt_1100,cell_area_um2,13886.3
kvt_1100,core_area_um2,66637
kvt_1100,die_area_um2,66637
kvt_1100,excepted_endpoints,332
kvt_1100,exceptions,10
kvt_1100,hold_slack_ns,0.005171
kvt_1100,max_delays_ns,10.909
kvt_1100,period_ns,0.909
kvt_1100,power_mw,122.328
kvt_1100,setup_slack_ns,0.039326
kvt_1100,synth_cells,70626
kvt_1100,timed_endpoints,82674
kvt_1100,wire_length_um,1.1212e+06
kvt_table,bench_cycles,34204
kvt_table,bench_hit_latency_cycles,10
kvt_table,bench_moving_key_latency_cycles,10
kvt_table,bench_retrieve_rate,0.5
kvt_table,cell_area_um2,263.431
kvt_table,core_area_um2,8740.77
kvt_table,die_area_um2,8740.77
kvt_table,excepted_endpoints,0
kvt_table,exceptions,2
kvt_table,hold_slack_ns,0.006331
kvt_table,period_ns,1
kvt_table,power_mw,24.0829
kvt_table,setup_slack_ns,0.162652
kvt_table,synth_cells,972
kvt_table,timed_endpoints,2740
kvt_table,wire_length_um,66830.8
kvt_table_1100,bench_cycles,34021
kvt_table_1100,bench_hit_latency_cycles,10
kvt_table_1100,bench_moving_key_latency_cycles,10
kvt_table_1100,bench_retrieve_rate,0.5
kvt_table_1100,cell_area_um2,263.431
kvt_table_1100,core_area_um2,8740.77
kvt_table_1100,die_area_um2,8740.77
kvt_table_1100,excepted_endpoints,0
kvt_table_1100,exceptions,2
kvt_table_1100,hold_slack_ns,0.006331
kvt_table_1100,period_ns,0.909
kvt_table_1100,power_mw,25.2301
kvt_table_1100,setup_slack_ns,0.094484
kvt_table_1100,synth_cells,972
kvt_table_1100,timed_endpoints,2740
kvt_table_1100,wire_length_um,66830.8
