name,figure,value
aar_partition,bench_accumulate_stall_cycles,0
aar_partition,bench_cycles,11288
aar_partition,bench_turnaround_cycles,261
aar_partition,cell_area_um2,3892.39
aar_partition,core_area_um2,11357.9
aar_partition,die_area_um2,11421.4
aar_partition,excepted_endpoints,0
aar_partition,exceptions,3
aar_partition,hold_slack_ns,0.009189
aar_partition,period_ns,1
aar_partition,power_mw,32.1498
aar_partition,setup_slack_ns,0.016282
aar_partition,synth_cells,18572
aar_partition,timed_endpoints,23954
aar_partition,wire_length_um,158593
hussar_aar,bench_accumulate_stall_cycles,0
hussar_aar,bench_cycles,11288
hussar_aar,bench_turnaround_cycles,261
hussar_aar,cell_area_um2,2344.49
hussar_aar,core_area_um2,63514
hussar_aar,die_area_um2,63816.4
hussar_aar,excepted_endpoints,582
hussar_aar,exceptions,14
hussar_aar,hold_slack_ns,0.005452
hussar_aar,max_delays_ns,20.45
hussar_aar,period_ns,1
hussar_aar,power_mw,148.392
hussar_aar,setup_slack_ns,0.013909
hussar_aar,synth_cells,9401
hussar_aar,timed_endpoints,19956
hussar_aar,wire_length_um,177143
