name,figure,value
reedling_tma,bench_desc_per_kcycle,500
reedling_tma,bench_window_end_ns,25117
reedling_tma,bench_window_start_ns,3300
reedling_tma,cell_area_um2,4541.2
reedling_tma,core_area_um2,41511.4
reedling_tma,die_area_um2,43502.9
reedling_tma,excepted_endpoints,84
reedling_tma,exceptions,15
reedling_tma,hold_slack_ns,0.009998
reedling_tma,max_delays_ns,0.83
reedling_tma,period_ns,0.909
reedling_tma,power_mw,35.1642
reedling_tma,setup_slack_ns,0.089156
reedling_tma,synth_cells,27263
reedling_tma,timed_endpoints,27766
reedling_tma,wire_length_um,314383
reedling_tma-eco,bench_desc_per_kcycle,500
reedling_tma-eco,bench_window_end_ns,25117
reedling_tma-eco,bench_window_start_ns,3300
reedling_tma-eco,cell_area_um2,4546.41
reedling_tma-eco,core_area_um2,41511.4
reedling_tma-eco,die_area_um2,43502.9
reedling_tma-eco,excepted_endpoints,84
reedling_tma-eco,exceptions,14
reedling_tma-eco,hold_slack_ns,0.005128
reedling_tma-eco,max_delays_ns,0.9
reedling_tma-eco,period_ns,0.909
reedling_tma-eco,power_mw,34.7651
reedling_tma-eco,setup_slack_ns,0.013025
reedling_tma-eco,synth_cells,29036
reedling_tma-eco,timed_endpoints,27132
reedling_tma-eco,wire_length_um,320028
reedling_tma-fast,bench_desc_per_kcycle,500
reedling_tma-fast,bench_window_end_ns,25117
reedling_tma-fast,bench_window_start_ns,3300
reedling_tma-fast,cell_area_um2,4541.2
reedling_tma-fast,core_area_um2,41511.4
reedling_tma-fast,die_area_um2,43502.9
reedling_tma-fast,excepted_endpoints,84
reedling_tma-fast,exceptions,15
reedling_tma-fast,hold_slack_ns,0.009998
reedling_tma-fast,max_delays_ns,0.83
reedling_tma-fast,period_ns,0.833
reedling_tma-fast,power_mw,38.4447
reedling_tma-fast,setup_slack_ns,0.015456
reedling_tma-fast,synth_cells,27263
reedling_tma-fast,timed_endpoints,27766
reedling_tma-fast,wire_length_um,314383
