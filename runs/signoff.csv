name,figure,value
lacewing,bench_band_service_cycles,14340
lacewing,bench_latency_cycles,24
lacewing,bench_latency_spread_cycles,0
lacewing,bench_transform_cycles,6182
lacewing,bench_workload_busy_from_ns,491835
lacewing,bench_workload_busy_to_ns,2.29208e+06
lacewing,cell_area_um2,781990
lacewing,core_area_um2,3.58163e+06
lacewing,die_area_um2,7.93016e+06
lacewing,excepted_endpoints,8653
lacewing,exceptions,17
lacewing,hold_slack_ns,0.115326
lacewing,latency_run_to_run_cycles,0
lacewing,max_delays_ns,10
lacewing,period_ns,10
lacewing,power_mw,55.8845
lacewing,setup_slack_ns,0.466579
lacewing,synth_cells,39089
lacewing,timed_endpoints,35472
lacewing,wire_length_um,3.16984e+06
