name,figure,value
rpu_slice,bench_idle_latency_cycles,13
rpu_slice,bench_order_rate_pct,100
rpu_slice,bench_rescan_cycles,287
rpu_slice,bench_workload_end_ns,8275
rpu_slice,bench_workload_start_ns,1291.2
rpu_slice,cell_area_um2,7874.25
rpu_slice,core_area_um2,27235
rpu_slice,die_area_um2,28156.9
rpu_slice,excepted_endpoints,0
rpu_slice,exceptions,2
rpu_slice,hold_slack_ns,0.006388
rpu_slice,period_ns,1.25
rpu_slice,power_mw,59.4067
rpu_slice,setup_slack_ns,0.029893
rpu_slice,synth_cells,50602
rpu_slice,timed_endpoints,38758
rpu_slice,wire_length_um,437221
rpu_slice_eco,bench_idle_latency_cycles,13
rpu_slice_eco,bench_order_rate_pct,100
rpu_slice_eco,bench_rescan_cycles,287
rpu_slice_eco,bench_workload_end_ns,8275
rpu_slice_eco,bench_workload_start_ns,1291.2
rpu_slice_eco,cell_area_um2,8153.3
rpu_slice_eco,core_area_um2,27235
rpu_slice_eco,die_area_um2,28156.9
rpu_slice_eco,excepted_endpoints,0
rpu_slice_eco,exceptions,2
rpu_slice_eco,hold_slack_ns,0.0059
rpu_slice_eco,period_ns,1.25
rpu_slice_eco,power_mw,59.5311
rpu_slice_eco,setup_slack_ns,0.020012
rpu_slice_eco,synth_cells,52683
rpu_slice_eco,timed_endpoints,39048
rpu_slice_eco,wire_length_um,451360
rpu_top,bench_idle_latency_cycles,13
rpu_top,bench_order_rate_pct,100
rpu_top,bench_rescan_cycles,287
rpu_top,bench_workload_end_ns,8275
rpu_top,bench_workload_start_ns,1291.2
rpu_top,cell_area_um2,5796.86
rpu_top,core_area_um2,295425
rpu_top,die_area_um2,295499
rpu_top,excepted_endpoints,582
rpu_top,exceptions,5
rpu_top,hold_slack_ns,0.010194
rpu_top,max_delays_ns,2.5
rpu_top,period_ns,1.25
rpu_top,power_mw,483.124
rpu_top,setup_slack_ns,0.02536
rpu_top,synth_cells,26108
rpu_top,timed_endpoints,36634
rpu_top,wire_length_um,622176
rpu_top_eco,bench_idle_latency_cycles,13
rpu_top_eco,bench_order_rate_pct,100
rpu_top_eco,bench_rescan_cycles,287
rpu_top_eco,bench_workload_end_ns,8275
rpu_top_eco,bench_workload_start_ns,1291.2
rpu_top_eco,cell_area_um2,5819.61
rpu_top_eco,core_area_um2,295425
rpu_top_eco,die_area_um2,295499
rpu_top_eco,excepted_endpoints,582
rpu_top_eco,exceptions,5
rpu_top_eco,hold_slack_ns,0.010191
rpu_top_eco,max_delays_ns,2.5
rpu_top_eco,period_ns,1.25
rpu_top_eco,power_mw,484.102
rpu_top_eco,setup_slack_ns,0.025355
rpu_top_eco,synth_cells,26108
rpu_top_eco,timed_endpoints,37018
rpu_top_eco,wire_length_um,622180
