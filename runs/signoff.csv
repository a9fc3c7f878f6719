name,figure,value
hpf_lane,bench_conflict_stalls_per_kcycle,57.7
hpf_lane,bench_lane_latency_cycles,7
hpf_lane,cell_area_um2,9210.61
hpf_lane,core_area_um2,32927
hpf_lane,die_area_um2,33726.7
hpf_lane,excepted_endpoints,9850
hpf_lane,exceptions,4
hpf_lane,hold_slack_ns,0.000161
hpf_lane,period_ns,0.909
hpf_lane,power_mw,100.047
hpf_lane,setup_slack_ns,0.002458
hpf_lane,synth_cells,55326
hpf_lane,timed_endpoints,55304
hpf_lane,wire_length_um,560124
hpf_top,bench_bytes_per_kcycle,28261
hpf_top,bench_conflict_stalls_per_kcycle,62.7
hpf_top,bench_lane_latency_cycles,7
hpf_top,cell_area_um2,3244.14
hpf_top,core_area_um2,241821
hpf_top,die_area_um2,244119
hpf_top,excepted_endpoints,506
hpf_top,exceptions,13
hpf_top,hold_slack_ns,-0.301028
hpf_top,max_delays_ns,0.909
hpf_top,period_ns,0.909
hpf_top,power_mw,438.063
hpf_top,setup_slack_ns,-0.547811
hpf_top,synth_cells,11785
hpf_top,timed_endpoints,29596
hpf_top,wire_length_um,628834
