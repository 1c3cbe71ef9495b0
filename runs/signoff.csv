name,figure,value
madtom_pts,bench_cycles,22351
madtom_pts,bench_input_rate_pct,100
madtom_pts,bench_latency_max_cycles,11
madtom_pts,bench_measure_end_ns,19358
madtom_pts,bench_measure_start_ns,1598
madtom_pts,bench_output_rate_pct,99.975
madtom_pts,cell_area_um2,4535.69
madtom_pts,core_area_um2,449777
madtom_pts,die_area_um2,452374
madtom_pts,excepted_endpoints,458
madtom_pts,exceptions,14
madtom_pts,hold_slack_ns,0.008495
madtom_pts,max_delays_ns,7.664
madtom_pts,period_ns,0.888
madtom_pts,power_mw,237.709
madtom_pts,setup_slack_ns,-0.101378
madtom_pts,synth_cells,10705
madtom_pts,timed_endpoints,22560
madtom_pts,wire_length_um,1.14132e+06
pts_slice,bench_cycles,22352
pts_slice,bench_input_rate_pct,100
pts_slice,bench_latency_max_cycles,12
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
pts_slice,power_mw,26.2716
pts_slice,setup_slack_ns,0.015415
pts_slice,synth_cells,15894
pts_slice,timed_endpoints,23438
pts_slice,wire_length_um,213606
