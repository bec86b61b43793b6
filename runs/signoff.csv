name,figure,value
tmvp,bench_br_candidate_permille,978
tmvp,bench_cycles,8080
tmvp,bench_idle_end_ns,6076
tmvp,bench_idle_start_ns,3076
tmvp,bench_latency_center_cycles,14
tmvp,bench_latency_cycles,14
tmvp,bench_light_br_latency_cycles,14
tmvp,bench_light_center_latency_cycles,14
tmvp,bench_lookups_per_kcycle,3981
tmvp,bench_mixed_lookups_per_kcycle,1303
tmvp,bench_scalers_per_bank,2
tmvp,bench_window_end_ns,7840
tmvp,bench_window_start_ns,3840
tmvp,cell_area_um2,9092.31
tmvp,core_area_um2,39343.4
tmvp,die_area_um2,41100.5
tmvp,excepted_endpoints,3838
tmvp,exceptions,17
tmvp,hold_slack_ns,0.00358
tmvp,lookups_per_kcycle_per_scaler,1990.5
tmvp,max_delays_ns,1
tmvp,period_ns,1
tmvp,power_mw,82.7496
tmvp,setup_slack_ns,0.0221
tmvp,synth_cells,36383
tmvp,timed_endpoints,70064
tmvp,wire_length_um,457781
tmvp_1100,bench_br_candidate_permille,978
tmvp_1100,bench_cycles,8242
tmvp_1100,bench_idle_end_ns,5732
tmvp_1100,bench_idle_start_ns,3002
tmvp_1100,bench_latency_center_cycles,14
tmvp_1100,bench_latency_cycles,14
tmvp_1100,bench_light_br_latency_cycles,0
tmvp_1100,bench_light_center_latency_cycles,14
tmvp_1100,bench_lookups_per_kcycle,3994
tmvp_1100,bench_mixed_lookups_per_kcycle,1346
tmvp_1100,bench_scalers_per_bank,2
tmvp_1100,bench_stall_cycles,1124
tmvp_1100,bench_window_end_ns,7211
tmvp_1100,bench_window_start_ns,3571
tmvp_1100,cell_area_um2,8928.25
tmvp_1100,core_area_um2,39343.4
tmvp_1100,die_area_um2,41100.5
tmvp_1100,excepted_endpoints,4042
tmvp_1100,exceptions,17
tmvp_1100,hold_slack_ns,0.005324
tmvp_1100,lookups_per_kcycle_per_scaler,1997
tmvp_1100,max_delays_ns,0.909
tmvp_1100,period_ns,0.909
tmvp_1100,power_mw,90.4517
tmvp_1100,setup_slack_ns,0.015539
tmvp_1100,synth_cells,36916
tmvp_1100,timed_endpoints,70350
tmvp_1100,wire_length_um,447645
tmvp_1100_eco2,bench_br_candidate_permille,978
tmvp_1100_eco2,bench_cycles,8242
tmvp_1100_eco2,bench_idle_end_ns,5732
tmvp_1100_eco2,bench_idle_start_ns,3002
tmvp_1100_eco2,bench_latency_center_cycles,14
tmvp_1100_eco2,bench_latency_cycles,14
tmvp_1100_eco2,bench_light_br_latency_cycles,0
tmvp_1100_eco2,bench_light_center_latency_cycles,14
tmvp_1100_eco2,bench_lookups_per_kcycle,3994
tmvp_1100_eco2,bench_mixed_lookups_per_kcycle,1346
tmvp_1100_eco2,bench_scalers_per_bank,2
tmvp_1100_eco2,bench_stall_cycles,1124
tmvp_1100_eco2,bench_window_end_ns,7211
tmvp_1100_eco2,bench_window_start_ns,3571
tmvp_1100_eco2,cell_area_um2,8985.29
tmvp_1100_eco2,core_area_um2,39343.4
tmvp_1100_eco2,die_area_um2,41100.5
tmvp_1100_eco2,excepted_endpoints,4042
tmvp_1100_eco2,exceptions,17
tmvp_1100_eco2,hold_slack_ns,0.005505
tmvp_1100_eco2,lookups_per_kcycle_per_scaler,1997
tmvp_1100_eco2,max_delays_ns,0.909
tmvp_1100_eco2,period_ns,0.909
tmvp_1100_eco2,power_mw,90.4732
tmvp_1100_eco2,setup_slack_ns,0.016569
tmvp_1100_eco2,synth_cells,36722
tmvp_1100_eco2,timed_endpoints,70350
tmvp_1100_eco2,wire_length_um,454516
tmvp_1100_spares,bench_br_candidate_permille,978
tmvp_1100_spares,bench_cycles,8242
tmvp_1100_spares,bench_idle_end_ns,5732
tmvp_1100_spares,bench_idle_start_ns,3002
tmvp_1100_spares,bench_latency_center_cycles,14
tmvp_1100_spares,bench_latency_cycles,14
tmvp_1100_spares,bench_light_br_latency_cycles,0
tmvp_1100_spares,bench_light_center_latency_cycles,14
tmvp_1100_spares,bench_lookups_per_kcycle,3994
tmvp_1100_spares,bench_mixed_lookups_per_kcycle,1346
tmvp_1100_spares,bench_scalers_per_bank,2
tmvp_1100_spares,bench_stall_cycles,1124
tmvp_1100_spares,bench_window_end_ns,7211
tmvp_1100_spares,bench_window_start_ns,3571
tmvp_1100_spares,cell_area_um2,9087.39
tmvp_1100_spares,core_area_um2,39343.4
tmvp_1100_spares,die_area_um2,41100.5
tmvp_1100_spares,excepted_endpoints,4042
tmvp_1100_spares,exceptions,17
tmvp_1100_spares,hold_slack_ns,0.005507
tmvp_1100_spares,lookups_per_kcycle_per_scaler,1997
tmvp_1100_spares,max_delays_ns,0.909
tmvp_1100_spares,period_ns,0.909
tmvp_1100_spares,power_mw,90.4755
tmvp_1100_spares,setup_slack_ns,0.015571
tmvp_1100_spares,synth_cells,36722
tmvp_1100_spares,timed_endpoints,70350
tmvp_1100_spares,wire_length_um,455007
tmvp_bank,bench_br_candidate_permille,978
tmvp_bank,bench_cycles,8080
tmvp_bank,bench_idle_end_ns,6076
tmvp_bank,bench_idle_start_ns,3076
tmvp_bank,bench_latency_center_cycles,14
tmvp_bank,bench_latency_cycles,14
tmvp_bank,bench_light_br_latency_cycles,14
tmvp_bank,bench_light_center_latency_cycles,14
tmvp_bank,bench_lookups_per_kcycle,3981
tmvp_bank,bench_mixed_lookups_per_kcycle,1303
tmvp_bank,bench_scalers_per_bank,2
tmvp_bank,bench_window_end_ns,7840
tmvp_bank,bench_window_start_ns,3840
tmvp_bank,cell_area_um2,1103.98
tmvp_bank,core_area_um2,4183.64
tmvp_bank,die_area_um2,4476.9
tmvp_bank,excepted_endpoints,0
tmvp_bank,exceptions,1
tmvp_bank,hold_slack_ns,0.006344
tmvp_bank,period_ns,1
tmvp_bank,power_mw,14.7319
tmvp_bank,setup_slack_ns,0.045442
tmvp_bank,synth_cells,5823
tmvp_bank,timed_endpoints,8175
tmvp_bank,wire_length_um,44212.1
tmvp_bank_1100,bench_br_candidate_permille,978
tmvp_bank_1100,bench_cycles,8242
tmvp_bank_1100,bench_idle_end_ns,5732
tmvp_bank_1100,bench_idle_start_ns,3002
tmvp_bank_1100,bench_latency_center_cycles,14
tmvp_bank_1100,bench_latency_cycles,14
tmvp_bank_1100,bench_light_br_latency_cycles,0
tmvp_bank_1100,bench_light_center_latency_cycles,14
tmvp_bank_1100,bench_lookups_per_kcycle,3994
tmvp_bank_1100,bench_mixed_lookups_per_kcycle,1346
tmvp_bank_1100,bench_scalers_per_bank,2
tmvp_bank_1100,bench_stall_cycles,1124
tmvp_bank_1100,bench_window_end_ns,7211
tmvp_bank_1100,bench_window_start_ns,3571
tmvp_bank_1100,cell_area_um2,1117.09
tmvp_bank_1100,core_area_um2,4183.64
tmvp_bank_1100,die_area_um2,4476.9
tmvp_bank_1100,excepted_endpoints,0
tmvp_bank_1100,exceptions,1
tmvp_bank_1100,hold_slack_ns,0.0071
tmvp_bank_1100,period_ns,0.909
tmvp_bank_1100,power_mw,16.0185
tmvp_bank_1100,setup_slack_ns,0.022111
tmvp_bank_1100,synth_cells,5890
tmvp_bank_1100,timed_endpoints,8175
tmvp_bank_1100,wire_length_um,44363.4
tmvp_bank_1100_spares,bench_br_candidate_permille,978
tmvp_bank_1100_spares,bench_cycles,8242
tmvp_bank_1100_spares,bench_idle_end_ns,5732
tmvp_bank_1100_spares,bench_idle_start_ns,3002
tmvp_bank_1100_spares,bench_latency_center_cycles,14
tmvp_bank_1100_spares,bench_latency_cycles,14
tmvp_bank_1100_spares,bench_light_br_latency_cycles,0
tmvp_bank_1100_spares,bench_light_center_latency_cycles,14
tmvp_bank_1100_spares,bench_lookups_per_kcycle,3994
tmvp_bank_1100_spares,bench_mixed_lookups_per_kcycle,1346
tmvp_bank_1100_spares,bench_scalers_per_bank,2
tmvp_bank_1100_spares,bench_stall_cycles,1124
tmvp_bank_1100_spares,bench_window_end_ns,7211
tmvp_bank_1100_spares,bench_window_start_ns,3571
tmvp_bank_1100_spares,cell_area_um2,1136.64
tmvp_bank_1100_spares,core_area_um2,4183.64
tmvp_bank_1100_spares,die_area_um2,4476.9
tmvp_bank_1100_spares,excepted_endpoints,0
tmvp_bank_1100_spares,exceptions,1
tmvp_bank_1100_spares,hold_slack_ns,0.0071
tmvp_bank_1100_spares,period_ns,0.909
tmvp_bank_1100_spares,power_mw,16.0189
tmvp_bank_1100_spares,setup_slack_ns,0.0221
tmvp_bank_1100_spares,synth_cells,5890
tmvp_bank_1100_spares,timed_endpoints,8175
tmvp_bank_1100_spares,wire_length_um,44460.5
tmvp_bank_spares,bench_br_candidate_permille,978
tmvp_bank_spares,bench_cycles,8080
tmvp_bank_spares,bench_idle_end_ns,6076
tmvp_bank_spares,bench_idle_start_ns,3076
tmvp_bank_spares,bench_latency_center_cycles,14
tmvp_bank_spares,bench_latency_cycles,14
tmvp_bank_spares,bench_light_br_latency_cycles,14
tmvp_bank_spares,bench_light_center_latency_cycles,14
tmvp_bank_spares,bench_lookups_per_kcycle,3981
tmvp_bank_spares,bench_mixed_lookups_per_kcycle,1303
tmvp_bank_spares,bench_scalers_per_bank,2
tmvp_bank_spares,bench_window_end_ns,7840
tmvp_bank_spares,bench_window_start_ns,3840
tmvp_bank_spares,cell_area_um2,1123.53
tmvp_bank_spares,core_area_um2,4183.64
tmvp_bank_spares,die_area_um2,4476.9
tmvp_bank_spares,excepted_endpoints,0
tmvp_bank_spares,exceptions,1
tmvp_bank_spares,hold_slack_ns,0.006346
tmvp_bank_spares,period_ns,1
tmvp_bank_spares,power_mw,14.7323
tmvp_bank_spares,setup_slack_ns,0.045551
tmvp_bank_spares,synth_cells,5823
tmvp_bank_spares,timed_endpoints,8175
tmvp_bank_spares,wire_length_um,44307.9
tmvp_eco1,bench_br_candidate_permille,978
tmvp_eco1,bench_cycles,8150
tmvp_eco1,bench_idle_end_ns,6096
tmvp_eco1,bench_idle_start_ns,3096
tmvp_eco1,bench_latency_center_cycles,14
tmvp_eco1,bench_latency_cycles,14
tmvp_eco1,bench_light_br_latency_cycles,14
tmvp_eco1,bench_light_center_latency_cycles,14
tmvp_eco1,bench_lookups_per_kcycle,3981
tmvp_eco1,bench_mixed_lookups_per_kcycle,1303
tmvp_eco1,bench_scalers_per_bank,2
tmvp_eco1,bench_stall_cycles,1074
tmvp_eco1,bench_window_end_ns,7840
tmvp_eco1,bench_window_start_ns,3840
tmvp_eco1,cell_area_um2,9137.59
tmvp_eco1,core_area_um2,39343.4
tmvp_eco1,die_area_um2,41100.5
tmvp_eco1,excepted_endpoints,4042
tmvp_eco1,exceptions,17
tmvp_eco1,hold_slack_ns,0.00358
tmvp_eco1,lookups_per_kcycle_per_scaler,1990.5
tmvp_eco1,max_delays_ns,1
tmvp_eco1,period_ns,1
tmvp_eco1,power_mw,82.6853
tmvp_eco1,setup_slack_ns,0.020452
tmvp_eco1,synth_cells,36619
tmvp_eco1,timed_endpoints,70356
tmvp_eco1,wire_length_um,461195
tmvp_eco2,bench_br_candidate_permille,978
tmvp_eco2,bench_cycles,8150
tmvp_eco2,bench_idle_end_ns,6096
tmvp_eco2,bench_idle_start_ns,3096
tmvp_eco2,bench_latency_center_cycles,14
tmvp_eco2,bench_latency_cycles,14
tmvp_eco2,bench_light_br_latency_cycles,14
tmvp_eco2,bench_light_center_latency_cycles,14
tmvp_eco2,bench_lookups_per_kcycle,3981
tmvp_eco2,bench_mixed_lookups_per_kcycle,1303
tmvp_eco2,bench_scalers_per_bank,2
tmvp_eco2,bench_stall_cycles,1074
tmvp_eco2,bench_window_end_ns,7840
tmvp_eco2,bench_window_start_ns,3840
tmvp_eco2,cell_area_um2,9157.96
tmvp_eco2,core_area_um2,39343.4
tmvp_eco2,die_area_um2,41100.5
tmvp_eco2,excepted_endpoints,4042
tmvp_eco2,exceptions,17
tmvp_eco2,hold_slack_ns,0.003656
tmvp_eco2,lookups_per_kcycle_per_scaler,1990.5
tmvp_eco2,max_delays_ns,1
tmvp_eco2,period_ns,1
tmvp_eco2,power_mw,82.6922
tmvp_eco2,setup_slack_ns,0.019607
tmvp_eco2,synth_cells,36617
tmvp_eco2,timed_endpoints,70356
tmvp_eco2,wire_length_um,464382
tmvp_spares,bench_br_candidate_permille,978
tmvp_spares,bench_cycles,8150
tmvp_spares,bench_idle_end_ns,6096
tmvp_spares,bench_idle_start_ns,3096
tmvp_spares,bench_latency_center_cycles,14
tmvp_spares,bench_latency_cycles,14
tmvp_spares,bench_light_br_latency_cycles,14
tmvp_spares,bench_light_center_latency_cycles,14
tmvp_spares,bench_lookups_per_kcycle,3981
tmvp_spares,bench_mixed_lookups_per_kcycle,1303
tmvp_spares,bench_scalers_per_bank,2
tmvp_spares,bench_stall_cycles,1074
tmvp_spares,bench_window_end_ns,7840
tmvp_spares,bench_window_start_ns,3840
tmvp_spares,cell_area_um2,9260.06
tmvp_spares,core_area_um2,39343.4
tmvp_spares,die_area_um2,41100.5
tmvp_spares,excepted_endpoints,4042
tmvp_spares,exceptions,17
tmvp_spares,hold_slack_ns,0.003656
tmvp_spares,lookups_per_kcycle_per_scaler,1990.5
tmvp_spares,max_delays_ns,1
tmvp_spares,period_ns,1
tmvp_spares,power_mw,82.6946
tmvp_spares,setup_slack_ns,0.018216
tmvp_spares,synth_cells,36617
tmvp_spares,timed_endpoints,70356
tmvp_spares,wire_length_um,464890
