name,figure,value
hzm_bank,bench_accepted_tests_per_cycle,3.3639
hzm_bank,bench_cycles,6182
hzm_bank,bench_hit_latency_cycles,14
hzm_bank,bench_hit_tests_per_cycle,4
hzm_bank,bench_workload_end_ns,5172.5
hzm_bank,bench_workload_start_ns,701.5
hzm_bank,cell_area_um2,4080.75
hzm_bank,core_area_um2,9891.07
hzm_bank,die_area_um2,10354.1
hzm_bank,excepted_endpoints,0
hzm_bank,exceptions,2
hzm_bank,hold_slack_ns,0.00281
hzm_bank,period_ns,1
hzm_bank,power_mw,52.0122
hzm_bank,setup_slack_ns,0.011865
hzm_bank,synth_cells,25759
hzm_bank,timed_endpoints,22650
hzm_bank,wire_length_um,206692
hzm_top,bench_accepted_tests_per_cycle,3.3639
hzm_top,bench_cycles,6182
hzm_top,bench_hit_latency_cycles,14
hzm_top,bench_hit_tests_per_cycle,4
hzm_top,bench_workload_end_ns,5172.5
hzm_top,bench_workload_start_ns,701.5
hzm_top,cell_area_um2,7974.36
hzm_top,core_area_um2,74169
hzm_top,die_area_um2,74610.5
hzm_top,die_aspect,8.95858
hzm_top,excepted_endpoints,3194
hzm_top,exceptions,19
hzm_top,hold_slack_ns,0.001444
hzm_top,max_delays_ns,1
hzm_top,period_ns,1
hzm_top,power_mw,242.694
hzm_top,setup_slack_ns,0.007071
hzm_top,synth_cells,42691
hzm_top,timed_endpoints,71582
hzm_top,wire_length_um,647140
