name,figure,value
ferret_iser,bench_cmd_per_kcycle,194.5
ferret_iser,bench_load_end_ns,47557
ferret_iser,bench_load_start_ns,4917
ferret_iser,bench_response_latency_cycles,7
ferret_iser,bench_wr_per_kcycle,1000
ferret_iser,cell_area_um2,8428.09
ferret_iser,core_area_um2,29690.8
ferret_iser,die_area_um2,31204.8
ferret_iser,excepted_endpoints,4798
ferret_iser,exceptions,10
ferret_iser,hold_slack_ns,0.011749
ferret_iser,max_delays_ns,5.69999
ferret_iser,period_ns,1.06666
ferret_iser,power_mw,16.3972
ferret_iser,setup_slack_ns,0.049789
ferret_iser,synth_cells,47597
ferret_iser,timed_endpoints,46046
ferret_iser,wire_length_um,521724
ferret_iser_1ghz,bench_cmd_per_kcycle,194.5
ferret_iser_1ghz,bench_load_end_ns,44613
ferret_iser_1ghz,bench_load_start_ns,4613
ferret_iser_1ghz,bench_response_latency_cycles,7
ferret_iser_1ghz,bench_wr_per_kcycle,1000
ferret_iser_1ghz,cell_area_um2,8446.78
ferret_iser_1ghz,core_area_um2,29690.8
ferret_iser_1ghz,die_area_um2,31204.8
ferret_iser_1ghz,excepted_endpoints,4798
ferret_iser_1ghz,exceptions,10
ferret_iser_1ghz,hold_slack_ns,0.00803
ferret_iser_1ghz,max_delays_ns,5.5
ferret_iser_1ghz,period_ns,1
ferret_iser_1ghz,power_mw,17.4808
ferret_iser_1ghz,setup_slack_ns,0.042527
ferret_iser_1ghz,synth_cells,47333
ferret_iser_1ghz,timed_endpoints,46046
ferret_iser_1ghz,wire_length_um,516198
ferret_iser_1ghz_eco3,bench_cmd_per_kcycle,194.5
ferret_iser_1ghz_eco3,bench_load_end_ns,44613
ferret_iser_1ghz_eco3,bench_load_start_ns,4613
ferret_iser_1ghz_eco3,bench_response_latency_cycles,7
ferret_iser_1ghz_eco3,bench_wr_per_kcycle,1000
ferret_iser_1ghz_eco3,cell_area_um2,8437.84
ferret_iser_1ghz_eco3,core_area_um2,29690.8
ferret_iser_1ghz_eco3,die_area_um2,31204.8
ferret_iser_1ghz_eco3,excepted_endpoints,4734
ferret_iser_1ghz_eco3,exceptions,9
ferret_iser_1ghz_eco3,hold_slack_ns,0.008165
ferret_iser_1ghz_eco3,max_delays_ns,5.5
ferret_iser_1ghz_eco3,period_ns,1
ferret_iser_1ghz_eco3,power_mw,17.3498
ferret_iser_1ghz_eco3,setup_slack_ns,0.023869
ferret_iser_1ghz_eco3,synth_cells,48237
ferret_iser_1ghz_eco3,timed_endpoints,46054
ferret_iser_1ghz_eco3,wire_length_um,523244
ferret_iser_compact,bench_cmd_per_kcycle,194.5
ferret_iser_compact,bench_load_end_ns,47557
ferret_iser_compact,bench_load_start_ns,4917
ferret_iser_compact,bench_response_latency_cycles,7
ferret_iser_compact,bench_wr_per_kcycle,1000
ferret_iser_compact,cell_area_um2,8525.87
ferret_iser_compact,core_area_um2,25242.1
ferret_iser_compact,die_area_um2,26639.4
ferret_iser_compact,excepted_endpoints,4798
ferret_iser_compact,exceptions,10
ferret_iser_compact,hold_slack_ns,0.012252
ferret_iser_compact,max_delays_ns,5.69999
ferret_iser_compact,period_ns,1.06666
ferret_iser_compact,power_mw,16.5306
ferret_iser_compact,setup_slack_ns,0.044954
ferret_iser_compact,synth_cells,47597
ferret_iser_compact,timed_endpoints,46046
ferret_iser_compact,wire_length_um,540628
ferret_iser_eco1,bench_cmd_per_kcycle,194.5
ferret_iser_eco1,bench_load_end_ns,47557
ferret_iser_eco1,bench_load_start_ns,4917
ferret_iser_eco1,bench_response_latency_cycles,7
ferret_iser_eco1,bench_wr_per_kcycle,1000
ferret_iser_eco1,cell_area_um2,8464.1
ferret_iser_eco1,core_area_um2,29690.8
ferret_iser_eco1,die_area_um2,31204.8
ferret_iser_eco1,excepted_endpoints,4730
ferret_iser_eco1,exceptions,9
ferret_iser_eco1,hold_slack_ns,0.011274
ferret_iser_eco1,max_delays_ns,5.69999
ferret_iser_eco1,period_ns,1.06666
ferret_iser_eco1,power_mw,16.1393
ferret_iser_eco1,setup_slack_ns,0.04752
ferret_iser_eco1,synth_cells,47227
ferret_iser_eco1,timed_endpoints,46052
ferret_iser_eco1,wire_length_um,515141
ferret_iser_eco2,bench_cmd_per_kcycle,194.5
ferret_iser_eco2,bench_load_end_ns,47557
ferret_iser_eco2,bench_load_start_ns,4917
ferret_iser_eco2,bench_response_latency_cycles,7
ferret_iser_eco2,bench_wr_per_kcycle,1000
ferret_iser_eco2,cell_area_um2,8464.42
ferret_iser_eco2,core_area_um2,29690.8
ferret_iser_eco2,die_area_um2,31204.8
ferret_iser_eco2,excepted_endpoints,4730
ferret_iser_eco2,exceptions,9
ferret_iser_eco2,hold_slack_ns,0.008148
ferret_iser_eco2,max_delays_ns,5.69999
ferret_iser_eco2,period_ns,1.06666
ferret_iser_eco2,power_mw,16.1477
ferret_iser_eco2,setup_slack_ns,0.047529
ferret_iser_eco2,synth_cells,47227
ferret_iser_eco2,timed_endpoints,46052
ferret_iser_eco2,wire_length_um,515197
