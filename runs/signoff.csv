name,figure,value
ccu_central,bench_cycles,5209
ccu_central,bench_operand_bytes_per_cycle,512
ccu_central,bench_refill_lines_per_cycle,0.679
ccu_central,bench_uniform_hit_latency_cycles,6
ccu_central,bench_workload_window_end_ns,5180
ccu_central,bench_workload_window_start_ns,3180
ccu_central,cell_area_um2,5160.26
ccu_central,core_area_um2,30051.1
ccu_central,die_area_um2,30851.3
ccu_central,excepted_endpoints,0
ccu_central,exceptions,1
ccu_central,hold_slack_ns,0.008439
ccu_central,period_ns,1
ccu_central,power_mw,67.8839
ccu_central,setup_slack_ns,0.030371
ccu_central,synth_cells,30290
ccu_central,timed_endpoints,33691
ccu_central,wire_length_um,480653
ccu_quadrant,bench_cycles,5209
ccu_quadrant,bench_operand_bytes_per_cycle,512
ccu_quadrant,bench_refill_lines_per_cycle,0.679
ccu_quadrant,bench_uniform_hit_latency_cycles,6
ccu_quadrant,bench_workload_window_end_ns,5180
ccu_quadrant,bench_workload_window_start_ns,3180
ccu_quadrant,cell_area_um2,7543.49
ccu_quadrant,core_area_um2,19959.4
ccu_quadrant,die_area_um2,20612.6
ccu_quadrant,excepted_endpoints,0
ccu_quadrant,exceptions,1
ccu_quadrant,hold_slack_ns,0.011823
ccu_quadrant,period_ns,1
ccu_quadrant,power_mw,39.2212
ccu_quadrant,setup_slack_ns,0.009386
ccu_quadrant,synth_cells,40821
ccu_quadrant,timed_endpoints,39497
ccu_quadrant,wire_length_um,475396
ccu_top,bench_cycles,5209
ccu_top,bench_operand_bytes_per_cycle,512
ccu_top,bench_refill_lines_per_cycle,0.679
ccu_top,bench_uniform_hit_latency_cycles,6
ccu_top,bench_workload_window_end_ns,5180
ccu_top,bench_workload_window_start_ns,3180
ccu_top,cell_area_um2,2285.33
ccu_top,core_area_um2,147819
ccu_top,die_area_um2,148268
ccu_top,excepted_endpoints,0
ccu_top,exceptions,1
ccu_top,hold_slack_ns,0.006891
ccu_top,period_ns,1
ccu_top,power_mw,233.934
ccu_top,setup_slack_ns,0.033286
ccu_top,synth_cells,5003
ccu_top,timed_endpoints,26958
ccu_top,wire_length_um,222165
