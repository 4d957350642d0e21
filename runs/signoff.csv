name,figure,value
lane_cluster,bench_bg1_check_updates_per_lane_cycle,0.5083
lane_cluster,bench_bg2_check_updates_per_lane_cycle,0.5704
lane_cluster,bench_check_updates_per_lane_cycle,0.9055
lane_cluster,bench_state_steps_per_lane_cycle,3.1982
lane_cluster,bench_workload_end_ns,39953.7
lane_cluster,bench_workload_start_ns,186.8
lane_cluster,cell_area_um2,16631.7
lane_cluster,core_area_um2,34279.4
lane_cluster,die_area_um2,34406.9
lane_cluster,excepted_endpoints,6
lane_cluster,exceptions,5
lane_cluster,hold_slack_ns,0.008748
lane_cluster,period_ns,0.909
lane_cluster,power_mw,57.699
lane_cluster,setup_slack_ns,0.015689
lane_cluster,synth_cells,81900
lane_cluster,timed_endpoints,84606
lane_cluster,wire_length_um,1.05466e+06
