name,figure,value
flexen_nie,bench_cycles_per_completion,6.82
flexen_nie,bench_cycles_per_submission,6.83
flexen_nie,bench_prp_entries_per_cycle,2
flexen_nie,bench_prp_lanes,2
flexen_nie,cell_area_um2,8788.71
flexen_nie,core_area_um2,52893.4
flexen_nie,die_area_um2,55042.4
flexen_nie,excepted_endpoints,170
flexen_nie,exceptions,11
flexen_nie,hold_slack_ns,0.006963
flexen_nie,max_delays_ns,1
flexen_nie,period_ns,1
flexen_nie,power_mw,114.98
flexen_nie,prp_entries_per_lane_cycle,1
flexen_nie,setup_slack_ns,0.050321
flexen_nie,synth_cells,42859
flexen_nie,timed_endpoints,48552
flexen_nie,wire_length_um,1.05854e+06
flexen_nie_eco1,bench_cycles_per_completion,6.82
flexen_nie_eco1,bench_cycles_per_submission,6.83
flexen_nie_eco1,bench_prp_entries_per_cycle,2
flexen_nie_eco1,bench_prp_lanes,2
flexen_nie_eco1,cell_area_um2,8793.49
flexen_nie_eco1,core_area_um2,52893.4
flexen_nie_eco1,die_area_um2,55042.4
flexen_nie_eco1,excepted_endpoints,170
flexen_nie_eco1,exceptions,11
flexen_nie_eco1,hold_slack_ns,0.007425
flexen_nie_eco1,max_delays_ns,1
flexen_nie_eco1,period_ns,1
flexen_nie_eco1,power_mw,114.981
flexen_nie_eco1,prp_entries_per_lane_cycle,1
flexen_nie_eco1,setup_slack_ns,0.050098
flexen_nie_eco1,synth_cells,42922
flexen_nie_eco1,timed_endpoints,48552
flexen_nie_eco1,wire_length_um,1.05918e+06
flexen_nie_eco2,bench_cycles_per_completion,6.82
flexen_nie_eco2,bench_cycles_per_submission,6.83
flexen_nie_eco2,bench_prp_entries_per_cycle,2
flexen_nie_eco2,bench_prp_lanes,2
flexen_nie_eco2,cell_area_um2,8423.58
flexen_nie_eco2,core_area_um2,52893.4
flexen_nie_eco2,die_area_um2,55042.4
flexen_nie_eco2,excepted_endpoints,172
flexen_nie_eco2,exceptions,11
flexen_nie_eco2,hold_slack_ns,0.00831
flexen_nie_eco2,max_delays_ns,1
flexen_nie_eco2,period_ns,1
flexen_nie_eco2,power_mw,114.493
flexen_nie_eco2,prp_entries_per_lane_cycle,1
flexen_nie_eco2,setup_slack_ns,0.039664
flexen_nie_eco2,synth_cells,42874
flexen_nie_eco2,timed_endpoints,48696
flexen_nie_eco2,wire_length_um,1.00124e+06
flexen_nie_r12,bench_cycles_per_completion,6.82
flexen_nie_r12,bench_cycles_per_submission,6.83
flexen_nie_r12,bench_prp_entries_per_cycle,2
flexen_nie_r12,bench_prp_lanes,2
flexen_nie_r12,cell_area_um2,8423.58
flexen_nie_r12,core_area_um2,52893.4
flexen_nie_r12,die_area_um2,55042.4
flexen_nie_r12,excepted_endpoints,170
flexen_nie_r12,exceptions,11
flexen_nie_r12,hold_slack_ns,0.00831
flexen_nie_r12,max_delays_ns,1
flexen_nie_r12,period_ns,1
flexen_nie_r12,power_mw,114.492
flexen_nie_r12,prp_entries_per_lane_cycle,1
flexen_nie_r12,setup_slack_ns,0.039665
flexen_nie_r12,synth_cells,42922
flexen_nie_r12,timed_endpoints,48696
flexen_nie_r12,wire_length_um,1.00041e+06
flexen_nie_r14,bench_cycles_per_completion,6.82
flexen_nie_r14,bench_cycles_per_submission,6.83
flexen_nie_r14,bench_prp_entries_per_cycle,2
flexen_nie_r14,bench_prp_lanes,2
flexen_nie_r14,cell_area_um2,8369.81
flexen_nie_r14,core_area_um2,52893.4
flexen_nie_r14,die_area_um2,55042.4
flexen_nie_r14,excepted_endpoints,172
flexen_nie_r14,exceptions,11
flexen_nie_r14,hold_slack_ns,0.0071
flexen_nie_r14,max_delays_ns,1
flexen_nie_r14,period_ns,1
flexen_nie_r14,power_mw,113.727
flexen_nie_r14,prp_entries_per_lane_cycle,1
flexen_nie_r14,setup_slack_ns,0.053424
flexen_nie_r14,synth_cells,43884
flexen_nie_r14,timed_endpoints,48708
flexen_nie_r14,wire_length_um,1.01113e+06
