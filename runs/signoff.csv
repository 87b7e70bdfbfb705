name,figure,value
usedom_cdr-aligned,bench_cycles,41300
usedom_cdr-aligned,bench_idle_end_ns,37541.8
usedom_cdr-aligned,bench_idle_start_ns,36178.3
usedom_cdr-aligned,bench_load_end_ns,35782.9
usedom_cdr-aligned,bench_load_start_ns,33230.4
usedom_cdr-aligned,bench_lock_rise_cycles,270
usedom_cdr-aligned,bench_loop_latency_cycles,13
usedom_cdr-aligned,bench_throughput_gbps,8.801
usedom_cdr-aligned,cell_area_um2,4471.72
usedom_cdr-aligned,core_area_um2,16936.1
usedom_cdr-aligned,die_area_um2,18083.9
usedom_cdr-aligned,die_aspect_ratio,1.19298
usedom_cdr-aligned,excepted_endpoints,1252
usedom_cdr-aligned,exceptions,22
usedom_cdr-aligned,hold_slack_ns,0.011426
usedom_cdr-aligned,max_delays_ns,10.909
usedom_cdr-aligned,period_ns,0.909
usedom_cdr-aligned,power_mw,84.5607
usedom_cdr-aligned,setup_slack_ns,0.008862
usedom_cdr-aligned,standard_cell_power_mw,18.4551
usedom_cdr-aligned,synth_cells,24613
usedom_cdr-aligned,timed_endpoints,23093
usedom_cdr-aligned,wire_length_um,205987
usedom_cdr-shifted,bench_cycles,41300
usedom_cdr-shifted,bench_idle_end_ns,37541.8
usedom_cdr-shifted,bench_idle_start_ns,36178.3
usedom_cdr-shifted,bench_load_end_ns,35782.9
usedom_cdr-shifted,bench_load_start_ns,33230.4
usedom_cdr-shifted,bench_lock_rise_cycles,270
usedom_cdr-shifted,bench_loop_latency_cycles,13
usedom_cdr-shifted,bench_throughput_gbps,8.801
usedom_cdr-shifted,cell_area_um2,4471.72
usedom_cdr-shifted,core_area_um2,16936.1
usedom_cdr-shifted,die_area_um2,18083.9
usedom_cdr-shifted,die_aspect_ratio,1.19298
usedom_cdr-shifted,excepted_endpoints,1252
usedom_cdr-shifted,exceptions,22
usedom_cdr-shifted,hold_slack_ns,0.011426
usedom_cdr-shifted,max_delays_ns,10.909
usedom_cdr-shifted,period_ns,0.909
usedom_cdr-shifted,power_mw,84.5607
usedom_cdr-shifted,setup_slack_ns,0.008862
usedom_cdr-shifted,standard_cell_power_mw,18.4551
usedom_cdr-shifted,synth_cells,24613
usedom_cdr-shifted,timed_endpoints,23093
usedom_cdr-shifted,wire_length_um,205987
