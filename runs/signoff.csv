name,figure,value
usedom_cdr-aligned,bench_cycles,37043
usedom_cdr-aligned,bench_idle_end_ns,37043.1
usedom_cdr-aligned,bench_idle_start_ns,35543.1
usedom_cdr-aligned,bench_load_end_ns,35093.1
usedom_cdr-aligned,bench_load_start_ns,32285.1
usedom_cdr-aligned,bench_lock_rise_cycles,269
usedom_cdr-aligned,bench_loop_latency_cycles,13
usedom_cdr-aligned,bench_throughput_gbps,8
usedom_cdr-aligned,cell_area_um2,4384.91
usedom_cdr-aligned,core_area_um2,18190.2
usedom_cdr-aligned,die_area_um2,19379
usedom_cdr-aligned,die_aspect_ratio,1.19322
usedom_cdr-aligned,excepted_endpoints,1220
usedom_cdr-aligned,exceptions,22
usedom_cdr-aligned,hold_slack_ns,0.011992
usedom_cdr-aligned,max_delays_ns,11
usedom_cdr-aligned,period_ns,1
usedom_cdr-aligned,power_mw,76.8872
usedom_cdr-aligned,setup_slack_ns,0.036597
usedom_cdr-aligned,standard_cell_power_mw,16.6793
usedom_cdr-aligned,synth_cells,24620
usedom_cdr-aligned,timed_endpoints,22833
usedom_cdr-aligned,wire_length_um,203750
usedom_cdr-eco-aligned,bench_cycles,37043
usedom_cdr-eco-aligned,bench_idle_end_ns,37043.1
usedom_cdr-eco-aligned,bench_idle_start_ns,35543.1
usedom_cdr-eco-aligned,bench_load_end_ns,35093.1
usedom_cdr-eco-aligned,bench_load_start_ns,32285.1
usedom_cdr-eco-aligned,bench_lock_rise_cycles,269
usedom_cdr-eco-aligned,bench_loop_latency_cycles,13
usedom_cdr-eco-aligned,bench_throughput_gbps,8
usedom_cdr-eco-aligned,cell_area_um2,4384.91
usedom_cdr-eco-aligned,core_area_um2,18190.2
usedom_cdr-eco-aligned,die_area_um2,19379
usedom_cdr-eco-aligned,die_aspect_ratio,1.19322
usedom_cdr-eco-aligned,excepted_endpoints,1220
usedom_cdr-eco-aligned,exceptions,22
usedom_cdr-eco-aligned,hold_slack_ns,0.010917
usedom_cdr-eco-aligned,max_delays_ns,11
usedom_cdr-eco-aligned,period_ns,1
usedom_cdr-eco-aligned,power_mw,76.89
usedom_cdr-eco-aligned,setup_slack_ns,0.036673
usedom_cdr-eco-aligned,synth_cells,24590
usedom_cdr-eco-aligned,timed_endpoints,22837
usedom_cdr-eco-aligned,wire_length_um,204129
