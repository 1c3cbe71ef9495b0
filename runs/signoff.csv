name,figure,value
pts_slice,bench_cycles,22351
pts_slice,bench_input_rate_pct,100
pts_slice,bench_latency_max_cycles,11
pts_slice,bench_measure_end_ns,19358
pts_slice,bench_measure_start_ns,1598
pts_slice,bench_output_rate_pct,99.975
pts_slice,cell_area_um2,3850.55
pts_slice,core_area_um2,8126.45
pts_slice,die_area_um2,14183.5
pts_slice,excepted_endpoints,930
pts_slice,exceptions,14
pts_slice,hold_slack_ns,0.009544
pts_slice,max_delays_ns,5.888
pts_slice,period_ns,0.888
pts_slice,power_mw,26.2734
pts_slice,setup_slack_ns,0.015415
pts_slice,synth_cells,15894
pts_slice,timed_endpoints,23438
pts_slice,wire_length_um,213606
