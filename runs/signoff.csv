name,figure,value
lacewing,bench_band_service_cycles,14340
lacewing,bench_latency_cycles,24
lacewing,bench_latency_spread_cycles,0
lacewing,bench_transform_cycles,6182
lacewing,bench_workload_busy_from_ns,491835
lacewing,bench_workload_busy_to_ns,2.29208e+06
lacewing,cell_area_um2,793330
lacewing,core_area_um2,3.58163e+06
lacewing,die_area_um2,7.93016e+06
lacewing,excepted_endpoints,8683
lacewing,exceptions,19
lacewing,hold_slack_ns,0.098249
lacewing,latency_run_to_run_cycles,0
lacewing,max_delays_ns,10
lacewing,period_ns,10
lacewing,power_mw,50.3273
lacewing,setup_slack_ns,0.249845
lacewing,synth_cells,38843
lacewing,timed_endpoints,35574
lacewing,wire_length_um,3.13995e+06
lacewing5,bench_band_service_cycles,14340
lacewing5,bench_latency_cycles,24
lacewing5,bench_latency_spread_cycles,0
lacewing5,bench_transform_cycles,6182
lacewing5,bench_workload_busy_from_ns,491835
lacewing5,bench_workload_busy_to_ns,2.29208e+06
lacewing5,cell_area_um2,857489
lacewing5,core_area_um2,5.09052e+06
lacewing5,die_area_um2,8.82014e+06
lacewing5,excepted_endpoints,9383
lacewing5,exceptions,19
lacewing5,hold_slack_ns,0.078559
lacewing5,latency_run_to_run_cycles,0
lacewing5,max_delays_ns,10
lacewing5,period_ns,10
lacewing5,power_mw,53.7937
lacewing5,setup_slack_ns,0.576841
lacewing5,synth_cells,40450
lacewing5,timed_endpoints,38568
lacewing5,wire_length_um,4.10225e+06
lacewing_125,bench_band_service_cycles,14340
lacewing_125,bench_latency_cycles,24
lacewing_125,bench_latency_spread_cycles,0
lacewing_125,bench_transform_cycles,6182
lacewing_125,bench_workload_busy_from_ns,393468
lacewing_125,bench_workload_busy_to_ns,1.83366e+06
lacewing_125,cell_area_um2,829036
lacewing_125,core_area_um2,3.62867e+06
lacewing_125,die_area_um2,7.99694e+06
lacewing_125,excepted_endpoints,8683
lacewing_125,exceptions,19
lacewing_125,hold_slack_ns,0.100503
lacewing_125,latency_run_to_run_cycles,0
lacewing_125,max_delays_ns,8
lacewing_125,period_ns,8
lacewing_125,power_mw,62.4735
lacewing_125,setup_slack_ns,0.185978
lacewing_125,synth_cells,40183
lacewing_125,timed_endpoints,35574
lacewing_125,wire_length_um,3.8209e+06
