name,figure,value
tmvp_bank,bench_br_candidate_permille,978
tmvp_bank,bench_cycles,8060
tmvp_bank,bench_idle_end_ns,4966
tmvp_bank,bench_idle_start_ns,1966
tmvp_bank,bench_latency_center_cycles,14
tmvp_bank,bench_latency_cycles,14
tmvp_bank,bench_light_br_latency_cycles,14
tmvp_bank,bench_light_center_latency_cycles,14
tmvp_bank,bench_lookups_per_kcycle,3981
tmvp_bank,bench_mixed_lookups_per_kcycle,1303
tmvp_bank,bench_scalers_per_bank,2
tmvp_bank,bench_window_end_ns,7840
tmvp_bank,bench_window_start_ns,3840
tmvp_bank,cell_area_um2,1111.7
tmvp_bank,core_area_um2,4310.08
tmvp_bank,die_area_um2,4611.6
tmvp_bank,excepted_endpoints,0
tmvp_bank,exceptions,1
tmvp_bank,hold_slack_ns,0.006991
tmvp_bank,period_ns,1
tmvp_bank,power_mw,14.7772
tmvp_bank,setup_slack_ns,0.04817
tmvp_bank,synth_cells,5823
tmvp_bank,timed_endpoints,8175
tmvp_bank,wire_length_um,45029.2
