name,figure,value
tpe_slice,bench_accepted_per_kcycle,1000
tpe_slice,bench_hit_latency_cycles,10
tpe_slice,bench_window_end_ns,4442
tpe_slice,bench_window_start_ns,1106
tpe_slice,bench_workload_accepted_per_kcycle,667
tpe_slice,cell_area_um2,4958.7
tpe_slice,core_area_um2,19968.8
tpe_slice,die_area_um2,20748.9
tpe_slice,excepted_endpoints,0
tpe_slice,exceptions,2
tpe_slice,hold_slack_ns,0.016832
tpe_slice,period_ns,1.111
tpe_slice,power_mw,27.0398
tpe_slice,setup_slack_ns,0.03805
tpe_slice,synth_cells,28995
tpe_slice,timed_endpoints,43384
tpe_slice,wire_length_um,235647
tpe_slice_1ghz,bench_accepted_per_kcycle,1000
tpe_slice_1ghz,bench_hit_latency_cycles,10
tpe_slice_1ghz,bench_window_end_ns,4070
tpe_slice_1ghz,bench_window_start_ns,1070
tpe_slice_1ghz,bench_workload_accepted_per_kcycle,598
tpe_slice_1ghz,cell_area_um2,4921.7
tpe_slice_1ghz,core_area_um2,19968.8
tpe_slice_1ghz,die_area_um2,20748.9
tpe_slice_1ghz,excepted_endpoints,0
tpe_slice_1ghz,exceptions,2
tpe_slice_1ghz,hold_slack_ns,0.016965
tpe_slice_1ghz,period_ns,1
tpe_slice_1ghz,power_mw,27.7201
tpe_slice_1ghz,setup_slack_ns,0.046244
tpe_slice_1ghz,synth_cells,28976
tpe_slice_1ghz,timed_endpoints,43384
tpe_slice_1ghz,wire_length_um,238647
tpe_slice_b0,bench_accepted_per_kcycle,1000
tpe_slice_b0,bench_hit_latency_cycles,10
tpe_slice_b0,bench_window_end_ns,4070
tpe_slice_b0,bench_window_start_ns,1070
tpe_slice_b0,bench_workload_accepted_per_kcycle,598
tpe_slice_b0,cell_area_um2,5012.72
tpe_slice_b0,core_area_um2,19968.8
tpe_slice_b0,die_area_um2,20748.9
tpe_slice_b0,excepted_endpoints,0
tpe_slice_b0,exceptions,2
tpe_slice_b0,hold_slack_ns,0.016569
tpe_slice_b0,period_ns,1
tpe_slice_b0,power_mw,27.7099
tpe_slice_b0,setup_slack_ns,0.045177
tpe_slice_b0,synth_cells,28976
tpe_slice_b0,timed_endpoints,43544
tpe_slice_b0,wire_length_um,237587
tpe_slice_c0,bench_accepted_per_kcycle,1000
tpe_slice_c0,bench_alloc_per_kcycle,1000
tpe_slice_c0,bench_hit_latency_cycles,10
tpe_slice_c0,bench_window_end_ns,4070
tpe_slice_c0,bench_window_start_ns,1070
tpe_slice_c0,bench_workload_accepted_per_kcycle,598
tpe_slice_c0,cell_area_um2,5061.58
tpe_slice_c0,core_area_um2,19968.8
tpe_slice_c0,die_area_um2,20748.9
tpe_slice_c0,excepted_endpoints,0
tpe_slice_c0,exceptions,2
tpe_slice_c0,hold_slack_ns,0.016532
tpe_slice_c0,period_ns,1
tpe_slice_c0,power_mw,27.6259
tpe_slice_c0,setup_slack_ns,0.046156
tpe_slice_c0,synth_cells,28998
tpe_slice_c0,timed_endpoints,43825
tpe_slice_c0,wire_length_um,234199
tpe_top,bench_accepted_per_kcycle,1000
tpe_top,bench_hit_latency_cycles,10
tpe_top,bench_window_end_ns,4442
tpe_top,bench_window_start_ns,1106
tpe_top,bench_workload_accepted_per_kcycle,667
tpe_top,cell_area_um2,5852.11
tpe_top,core_area_um2,199956
tpe_top,die_area_um2,199956
tpe_top,excepted_endpoints,6586
tpe_top,exceptions,13
tpe_top,hold_slack_ns,0.017021
tpe_top,max_delays_ns,15.222
tpe_top,period_ns,1.111
tpe_top,power_mw,221.924
tpe_top,setup_slack_ns,0.05359
tpe_top,synth_cells,19622
tpe_top,timed_endpoints,71313
tpe_top,wire_length_um,540837
tpe_top_1ghz,bench_accepted_per_kcycle,1000
tpe_top_1ghz,bench_hit_latency_cycles,10
tpe_top_1ghz,bench_window_end_ns,4070
tpe_top_1ghz,bench_window_start_ns,1070
tpe_top_1ghz,bench_workload_accepted_per_kcycle,598
tpe_top_1ghz,cell_area_um2,5980.1
tpe_top_1ghz,core_area_um2,199956
tpe_top_1ghz,die_area_um2,199956
tpe_top_1ghz,excepted_endpoints,6606
tpe_top_1ghz,exceptions,13
tpe_top_1ghz,hold_slack_ns,0.014609
tpe_top_1ghz,max_delays_ns,15
tpe_top_1ghz,period_ns,1
tpe_top_1ghz,power_mw,227.63
tpe_top_1ghz,setup_slack_ns,0.008753
tpe_top_1ghz,synth_cells,19466
tpe_top_1ghz,timed_endpoints,71373
tpe_top_1ghz,wire_length_um,532614
tpe_top_b1,bench_accepted_per_kcycle,1000
tpe_top_b1,bench_hit_latency_cycles,10
tpe_top_b1,bench_window_end_ns,4070
tpe_top_b1,bench_window_start_ns,1070
tpe_top_b1,bench_workload_accepted_per_kcycle,598
tpe_top_b1,cell_area_um2,6232.47
tpe_top_b1,core_area_um2,199956
tpe_top_b1,die_area_um2,199956
tpe_top_b1,excepted_endpoints,6744
tpe_top_b1,exceptions,13
tpe_top_b1,hold_slack_ns,0.014272
tpe_top_b1,max_delays_ns,15
tpe_top_b1,period_ns,1
tpe_top_b1,power_mw,228.142
tpe_top_b1,setup_slack_ns,0.030369
tpe_top_b1,synth_cells,19496
tpe_top_b1,timed_endpoints,71963
tpe_top_b1,wire_length_um,561069
tpe_top_c0,bench_accepted_per_kcycle,1000
tpe_top_c0,bench_alloc_per_kcycle,1000
tpe_top_c0,bench_hit_latency_cycles,10
tpe_top_c0,bench_window_end_ns,4070
tpe_top_c0,bench_window_start_ns,1070
tpe_top_c0,bench_workload_accepted_per_kcycle,598
tpe_top_c0,cell_area_um2,6194.17
tpe_top_c0,core_area_um2,199956
tpe_top_c0,die_area_um2,199956
tpe_top_c0,excepted_endpoints,40882
tpe_top_c0,exceptions,13
tpe_top_c0,hold_slack_ns,0.015069
tpe_top_c0,max_delays_ns,15
tpe_top_c0,period_ns,1
tpe_top_c0,power_mw,227.303
tpe_top_c0,setup_slack_ns,0.035981
tpe_top_c0,synth_cells,19533
tpe_top_c0,timed_endpoints,72115
tpe_top_c0,wire_length_um,550360
tpe_top_eco1,bench_accepted_per_kcycle,1000
tpe_top_eco1,bench_hit_latency_cycles,10
tpe_top_eco1,bench_window_end_ns,4442
tpe_top_eco1,bench_window_start_ns,1106
tpe_top_eco1,bench_workload_accepted_per_kcycle,667
tpe_top_eco1,cell_area_um2,5861.26
tpe_top_eco1,core_area_um2,199956
tpe_top_eco1,die_area_um2,199956
tpe_top_eco1,excepted_endpoints,6606
tpe_top_eco1,exceptions,13
tpe_top_eco1,hold_slack_ns,0.0119
tpe_top_eco1,max_delays_ns,15.222
tpe_top_eco1,period_ns,1.111
tpe_top_eco1,power_mw,221.935
tpe_top_eco1,setup_slack_ns,0.052983
tpe_top_eco1,synth_cells,19496
tpe_top_eco1,timed_endpoints,71373
tpe_top_eco1,wire_length_um,542480
