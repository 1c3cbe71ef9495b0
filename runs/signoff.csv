name,figure,value
madtom_pts,bench_cycles,22352
madtom_pts,bench_input_rate_pct,100
madtom_pts,bench_latency_max_cycles,12
madtom_pts,bench_measure_end_ns,19358
madtom_pts,bench_measure_start_ns,1598
madtom_pts,bench_output_rate_pct,99.975
madtom_pts,cell_area_um2,4852.03
madtom_pts,core_area_um2,449777
madtom_pts,die_area_um2,452374
madtom_pts,excepted_endpoints,458
madtom_pts,exceptions,14
madtom_pts,hold_slack_ns,0.012603
madtom_pts,max_delays_ns,7.664
madtom_pts,period_ns,0.888
madtom_pts,power_mw,235.865
madtom_pts,setup_slack_ns,0.003019
madtom_pts,synth_cells,11879
madtom_pts,timed_endpoints,25748
madtom_pts,wire_length_um,1.16774e+06
madtom_pts_eco,bench_cycles,22352
madtom_pts_eco,bench_input_rate_pct,100
madtom_pts_eco,bench_latency_max_cycles,12
madtom_pts_eco,bench_measure_end_ns,19358
madtom_pts_eco,bench_measure_start_ns,1598
madtom_pts_eco,bench_output_rate_pct,99.975
madtom_pts_eco,cell_area_um2,4770.31
madtom_pts_eco,core_area_um2,449777
madtom_pts_eco,die_area_um2,452374
madtom_pts_eco,excepted_endpoints,458
madtom_pts_eco,exceptions,14
madtom_pts_eco,hold_slack_ns,0.008448
madtom_pts_eco,max_delays_ns,7.664
madtom_pts_eco,period_ns,0.888
madtom_pts_eco,power_mw,233.62
madtom_pts_eco,setup_slack_ns,0.003381
madtom_pts_eco,synth_cells,26961
madtom_pts_eco,timed_endpoints,25748
madtom_pts_eco,wire_length_um,1.10476e+06
pts_slice,bench_cycles,22352
pts_slice,bench_input_rate_pct,100
pts_slice,bench_latency_max_cycles,12
pts_slice,bench_measure_end_ns,19358
pts_slice,bench_measure_start_ns,1598
pts_slice,bench_output_rate_pct,99.975
pts_slice,cell_area_um2,3560.64
pts_slice,core_area_um2,8126.45
pts_slice,die_area_um2,14183.5
pts_slice,excepted_endpoints,930
pts_slice,exceptions,14
pts_slice,hold_slack_ns,0.007701
pts_slice,max_delays_ns,5.888
pts_slice,period_ns,0.888
pts_slice,power_mw,25.7947
pts_slice,setup_slack_ns,0.008993
pts_slice,synth_cells,15894
pts_slice,timed_endpoints,23438
pts_slice,wire_length_um,218553
