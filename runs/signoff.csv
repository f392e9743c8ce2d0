name,figure,value
otoro_cgra-base,bench_latency_cycles,19
otoro_cgra-base,bench_latency_spread_cycles,0
otoro_cgra-base,bench_macs_per_cycle,32
otoro_cgra-base,bench_workload_end_ns,3317.34
otoro_cgra-base,bench_workload_start_ns,1113.6
otoro_cgra-base,cell_area_um2,4395.71
otoro_cgra-base,core_area_um2,140016
otoro_cgra-base,die_area_um2,149322
otoro_cgra-base,excepted_endpoints,16
otoro_cgra-base,exceptions,8
otoro_cgra-base,hold_slack_ns,0.00954
otoro_cgra-base,max_delays_ns,1
otoro_cgra-base,period_ns,1.06666
otoro_cgra-base,power_mw,358.747
otoro_cgra-base,setup_slack_ns,0.00826
otoro_cgra-base,synth_cells,19867
otoro_cgra-base,timed_endpoints,28738
otoro_cgra-base,wire_length_um,304682
otoro_cgra-narrow,bench_latency_cycles,19
otoro_cgra-narrow,bench_latency_spread_cycles,0
otoro_cgra-narrow,bench_macs_per_cycle,32
otoro_cgra-narrow,bench_workload_end_ns,3317.34
otoro_cgra-narrow,bench_workload_start_ns,1113.6
otoro_cgra-narrow,cell_area_um2,4383.99
otoro_cgra-narrow,core_area_um2,140016
otoro_cgra-narrow,die_area_um2,141801
otoro_cgra-narrow,excepted_endpoints,16
otoro_cgra-narrow,exceptions,8
otoro_cgra-narrow,hold_slack_ns,0.007949
otoro_cgra-narrow,max_delays_ns,1
otoro_cgra-narrow,period_ns,1.06666
otoro_cgra-narrow,power_mw,358.904
otoro_cgra-narrow,setup_slack_ns,0.008369
otoro_cgra-narrow,synth_cells,19867
otoro_cgra-narrow,timed_endpoints,28738
otoro_cgra-narrow,wire_length_um,304444
otoro_slice,bench_latency_cycles,19
otoro_slice,bench_latency_spread_cycles,0
otoro_slice,bench_macs_per_cycle,32
otoro_slice,bench_workload_end_ns,3317.34
otoro_slice,bench_workload_start_ns,1113.6
otoro_slice,cell_area_um2,3537.46
otoro_slice,core_area_um2,12879.6
otoro_slice,die_area_um2,13068
otoro_slice,excepted_endpoints,0
otoro_slice,exceptions,2
otoro_slice,hold_slack_ns,0.008258
otoro_slice,period_ns,1.06667
otoro_slice,power_mw,42.9556
otoro_slice,setup_slack_ns,0.006713
otoro_slice,synth_cells,24094
otoro_slice,timed_endpoints,12934
otoro_slice,wire_length_um,164464
