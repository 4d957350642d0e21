name,figure,value
hasp_fec,bench_bg1_check_updates_per_lane_cycle,0.5087
hasp_fec,bench_bg2_check_updates_per_lane_cycle,0.5672
hasp_fec,bench_check_updates_per_lane_cycle,0.907
hasp_fec,bench_state_steps_per_lane_cycle,3.6203
hasp_fec,bench_workload_end_ns,38990.2
hasp_fec,bench_workload_start_ns,186.8
hasp_fec,cell_area_um2,7692.73
hasp_fec,core_area_um2,338204
hasp_fec,die_area_um2,338602
hasp_fec,excepted_endpoints,21279
hasp_fec,exceptions,18
hasp_fec,hold_slack_ns,0.016519
hasp_fec,max_delays_ns,14.083
hasp_fec,period_ns,0.909
hasp_fec,power_mw,440.765
hasp_fec,setup_slack_ns,0.028308
hasp_fec,synth_cells,31042
hasp_fec,timed_endpoints,53931
hasp_fec,wire_length_um,521753
lane_cluster,bench_bg1_check_updates_per_lane_cycle,0.5087
lane_cluster,bench_bg2_check_updates_per_lane_cycle,0.5672
lane_cluster,bench_check_updates_per_lane_cycle,0.907
lane_cluster,bench_state_steps_per_lane_cycle,3.6203
lane_cluster,bench_workload_end_ns,38990.2
lane_cluster,bench_workload_start_ns,186.8
lane_cluster,cell_area_um2,16631.7
lane_cluster,core_area_um2,34279.4
lane_cluster,die_area_um2,34406.9
lane_cluster,excepted_endpoints,6
lane_cluster,exceptions,3
lane_cluster,hold_slack_ns,0.008748
lane_cluster,period_ns,0.909
lane_cluster,power_mw,57.7063
lane_cluster,setup_slack_ns,0.015689
lane_cluster,synth_cells,81900
lane_cluster,timed_endpoints,105487
lane_cluster,wire_length_um,1.05466e+06
message_bank,bench_bg1_check_updates_per_lane_cycle,0.5087
message_bank,bench_bg2_check_updates_per_lane_cycle,0.5672
message_bank,bench_check_updates_per_lane_cycle,0.907
message_bank,bench_state_steps_per_lane_cycle,3.6203
message_bank,bench_workload_end_ns,38990.2
message_bank,bench_workload_start_ns,186.8
message_bank,cell_area_um2,14660.1
message_bank,core_area_um2,49429.1
message_bank,die_area_um2,49641.1
message_bank,excepted_endpoints,6
message_bank,exceptions,3
message_bank,hold_slack_ns,0.007417
message_bank,period_ns,0.909
message_bank,power_mw,160.499
message_bank,setup_slack_ns,0.010443
message_bank,synth_cells,62323
message_bank,timed_endpoints,87059
message_bank,wire_length_um,1.48238e+06
