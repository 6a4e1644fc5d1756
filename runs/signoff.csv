name,figure,value
tpe_slice,bench_accepted_per_kcycle,1000
tpe_slice,bench_hit_latency_cycles,10
tpe_slice,bench_window_end_ns,4442
tpe_slice,bench_window_start_ns,1106
tpe_slice,bench_workload_accepted_per_kcycle,667
tpe_slice,cell_area_um2,4958.63
tpe_slice,core_area_um2,19968.8
tpe_slice,die_area_um2,20748.9
tpe_slice,excepted_endpoints,0
tpe_slice,exceptions,2
tpe_slice,hold_slack_ns,0.016832
tpe_slice,period_ns,1.111
tpe_slice,power_mw,27.0398
tpe_slice,setup_slack_ns,0.038939
tpe_slice,synth_cells,28995
tpe_slice,timed_endpoints,43384
tpe_slice,wire_length_um,235647
