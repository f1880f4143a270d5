name,figure,value
zdec,bench_cold_fill_cycles_per_tile,55.58
zdec,bench_compressed_fill_cycles_per_tile,2.01
zdec,bench_cycles,11608
zdec,bench_evaluators,16
zdec,bench_hit_latency_cycles,8
zdec,bench_hit_samples_per_kcycle,16000
zdec,bench_raw_fill_cycles_per_tile,8.05
zdec,bench_shift_end_ns,11698
zdec,bench_shift_start_ns,1697
zdec,bench_workload_end_ns,11609
zdec,bench_workload_start_ns,939
zdec,cell_area_um2,9226.03
zdec,core_area_um2,44607.8
zdec,die_area_um2,46489.7
zdec,excepted_endpoints,30039
zdec,exceptions,19
zdec,hit_samples_per_evaluator_kcycle,1000
zdec,hold_slack_ns,0.000363
zdec,max_delays_ns,1
zdec,period_ns,1
zdec,power_mw,50.6492
zdec,setup_slack_ns,0.003129
zdec,synth_cells,57660
zdec,timed_endpoints,66797
zdec,wire_length_um,703227
zdec-1.1,bench_cold_fill_cycles_per_tile,55.58
zdec-1.1,bench_compressed_fill_cycles_per_tile,2.01
zdec-1.1,bench_cycles,11608
zdec-1.1,bench_evaluators,16
zdec-1.1,bench_hit_latency_cycles,8
zdec-1.1,bench_hit_samples_per_kcycle,16000
zdec-1.1,bench_raw_fill_cycles_per_tile,8.05
zdec-1.1,bench_shift_end_ns,11698
zdec-1.1,bench_shift_start_ns,1697
zdec-1.1,bench_workload_end_ns,11609
zdec-1.1,bench_workload_start_ns,939
zdec-1.1,cell_area_um2,9239.11
zdec-1.1,core_area_um2,44607.8
zdec-1.1,die_area_um2,46489.7
zdec-1.1,excepted_endpoints,30039
zdec-1.1,exceptions,19
zdec-1.1,hit_samples_per_evaluator_kcycle,1000
zdec-1.1,hold_slack_ns,0.00031
zdec-1.1,max_delays_ns,1
zdec-1.1,period_ns,1
zdec-1.1,power_mw,55.6125
zdec-1.1,setup_slack_ns,0.002052
zdec-1.1,synth_cells,57843
zdec-1.1,timed_endpoints,66797
zdec-1.1,wire_length_um,704398
zdec-1.1-shift,bench_cold_fill_cycles_per_tile,55.58
zdec-1.1-shift,bench_compressed_fill_cycles_per_tile,2.01
zdec-1.1-shift,bench_cycles,6108
zdec-1.1-shift,bench_evaluators,16
zdec-1.1-shift,bench_hit_latency_cycles,8
zdec-1.1-shift,bench_hit_samples_per_kcycle,16000
zdec-1.1-shift,bench_raw_fill_cycles_per_tile,8.05
zdec-1.1-shift,bench_shift_end_ns,11698
zdec-1.1-shift,bench_shift_start_ns,1697
zdec-1.1-shift,bench_workload_end_ns,11609
zdec-1.1-shift,bench_workload_start_ns,939
zdec-1.1-shift,cell_area_um2,9239.11
zdec-1.1-shift,core_area_um2,44607.8
zdec-1.1-shift,die_area_um2,46489.7
zdec-1.1-shift,excepted_endpoints,30039
zdec-1.1-shift,exceptions,19
zdec-1.1-shift,hit_samples_per_evaluator_kcycle,1000
zdec-1.1-shift,hold_slack_ns,0.00031
zdec-1.1-shift,max_delays_ns,1
zdec-1.1-shift,period_ns,1
zdec-1.1-shift,power_mw,14.4475
zdec-1.1-shift,setup_slack_ns,0.002052
zdec-1.1-shift,synth_cells,57843
zdec-1.1-shift,timed_endpoints,66797
zdec-1.1-shift,wire_length_um,704398
zdec-1.2,bench_cold_fill_cycles_per_tile,55.58
zdec-1.2,bench_compressed_fill_cycles_per_tile,2.01
zdec-1.2,bench_cycles,11608
zdec-1.2,bench_evaluators,16
zdec-1.2,bench_hit_latency_cycles,8
zdec-1.2,bench_hit_samples_per_kcycle,16000
zdec-1.2,bench_raw_fill_cycles_per_tile,8.05
zdec-1.2,bench_shift_end_ns,11698
zdec-1.2,bench_shift_start_ns,1697
zdec-1.2,bench_workload_end_ns,11609
zdec-1.2,bench_workload_start_ns,939
zdec-1.2,cell_area_um2,9239.11
zdec-1.2,core_area_um2,44607.8
zdec-1.2,die_area_um2,46489.7
zdec-1.2,excepted_endpoints,30039
zdec-1.2,exceptions,19
zdec-1.2,hit_samples_per_evaluator_kcycle,1000
zdec-1.2,hold_slack_ns,0.000999
zdec-1.2,max_delays_ns,1
zdec-1.2,period_ns,1
zdec-1.2,power_mw,54.187
zdec-1.2,setup_slack_ns,0.002181
zdec-1.2,synth_cells,72917
zdec-1.2,timed_endpoints,66797
zdec-1.2,wire_length_um,704398
zdec-1.2-shift,bench_cold_fill_cycles_per_tile,55.58
zdec-1.2-shift,bench_compressed_fill_cycles_per_tile,2.01
zdec-1.2-shift,bench_cycles,6108
zdec-1.2-shift,bench_evaluators,16
zdec-1.2-shift,bench_hit_latency_cycles,8
zdec-1.2-shift,bench_hit_samples_per_kcycle,16000
zdec-1.2-shift,bench_raw_fill_cycles_per_tile,8.05
zdec-1.2-shift,bench_shift_end_ns,11698
zdec-1.2-shift,bench_shift_start_ns,1697
zdec-1.2-shift,bench_workload_end_ns,11609
zdec-1.2-shift,bench_workload_start_ns,939
zdec-1.2-shift,cell_area_um2,9239.11
zdec-1.2-shift,core_area_um2,44607.8
zdec-1.2-shift,die_area_um2,46489.7
zdec-1.2-shift,excepted_endpoints,30039
zdec-1.2-shift,exceptions,19
zdec-1.2-shift,hit_samples_per_evaluator_kcycle,1000
zdec-1.2-shift,hold_slack_ns,0.000999
zdec-1.2-shift,max_delays_ns,1
zdec-1.2-shift,period_ns,1
zdec-1.2-shift,power_mw,13.7418
zdec-1.2-shift,setup_slack_ns,0.002181
zdec-1.2-shift,synth_cells,72917
zdec-1.2-shift,timed_endpoints,66797
zdec-1.2-shift,wire_length_um,704398
zdec-1.3,bench_cold_fill_cycles_per_tile,55.58
zdec-1.3,bench_compressed_fill_cycles_per_tile,2.01
zdec-1.3,bench_cycles,11608
zdec-1.3,bench_evaluators,16
zdec-1.3,bench_hit_latency_cycles,8
zdec-1.3,bench_hit_samples_per_kcycle,16000
zdec-1.3,bench_raw_fill_cycles_per_tile,8.05
zdec-1.3,bench_shift_end_ns,11698
zdec-1.3,bench_shift_start_ns,1697
zdec-1.3,bench_workload_end_ns,11609
zdec-1.3,bench_workload_start_ns,939
zdec-1.3,cell_area_um2,9240.28
zdec-1.3,core_area_um2,44607.8
zdec-1.3,die_area_um2,46489.7
zdec-1.3,excepted_endpoints,30053
zdec-1.3,exceptions,19
zdec-1.3,hit_samples_per_evaluator_kcycle,1000
zdec-1.3,hold_slack_ns,0.000215
zdec-1.3,max_delays_ns,1
zdec-1.3,period_ns,1
zdec-1.3,power_mw,55.6179
zdec-1.3,setup_slack_ns,0.00247
zdec-1.3,synth_cells,57513
zdec-1.3,timed_endpoints,66811
zdec-1.3,wire_length_um,704858
zdec-1.3-shift,bench_cold_fill_cycles_per_tile,55.58
zdec-1.3-shift,bench_compressed_fill_cycles_per_tile,2.01
zdec-1.3-shift,bench_cycles,11608
zdec-1.3-shift,bench_evaluators,16
zdec-1.3-shift,bench_hit_latency_cycles,8
zdec-1.3-shift,bench_hit_samples_per_kcycle,16000
zdec-1.3-shift,bench_raw_fill_cycles_per_tile,8.05
zdec-1.3-shift,bench_shift_end_ns,11698
zdec-1.3-shift,bench_shift_start_ns,1697
zdec-1.3-shift,bench_workload_end_ns,11609
zdec-1.3-shift,bench_workload_start_ns,939
zdec-1.3-shift,cell_area_um2,9240.28
zdec-1.3-shift,core_area_um2,44607.8
zdec-1.3-shift,die_area_um2,46489.7
zdec-1.3-shift,excepted_endpoints,30053
zdec-1.3-shift,exceptions,19
zdec-1.3-shift,hit_samples_per_evaluator_kcycle,1000
zdec-1.3-shift,hold_slack_ns,0.000215
zdec-1.3-shift,max_delays_ns,1
zdec-1.3-shift,period_ns,1
zdec-1.3-shift,power_mw,14.4497
zdec-1.3-shift,setup_slack_ns,0.00247
zdec-1.3-shift,synth_cells,57513
zdec-1.3-shift,timed_endpoints,66811
zdec-1.3-shift,wire_length_um,704858
zdec-shift,bench_cold_fill_cycles_per_tile,55.58
zdec-shift,bench_compressed_fill_cycles_per_tile,2.01
zdec-shift,bench_cycles,6108
zdec-shift,bench_evaluators,16
zdec-shift,bench_hit_latency_cycles,8
zdec-shift,bench_hit_samples_per_kcycle,16000
zdec-shift,bench_raw_fill_cycles_per_tile,8.05
zdec-shift,bench_shift_end_ns,11698
zdec-shift,bench_shift_start_ns,1697
zdec-shift,bench_workload_end_ns,11609
zdec-shift,bench_workload_start_ns,939
zdec-shift,cell_area_um2,9226.03
zdec-shift,core_area_um2,44607.8
zdec-shift,die_area_um2,46489.7
zdec-shift,excepted_endpoints,30039
zdec-shift,exceptions,19
zdec-shift,hit_samples_per_evaluator_kcycle,1000
zdec-shift,hold_slack_ns,0.000363
zdec-shift,max_delays_ns,1
zdec-shift,period_ns,1
zdec-shift,power_mw,14.4305
zdec-shift,setup_slack_ns,0.003129
zdec-shift,synth_cells,57660
zdec-shift,timed_endpoints,66797
zdec-shift,wire_length_um,703227
