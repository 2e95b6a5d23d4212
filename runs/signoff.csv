name,figure,value
rcal,bench_group_cycles,320
rcal,bench_groups,256
rcal,bench_lanes,1
rcal,bench_solve_cycles,83609
rcal,cell_area_um2,8144.53
rcal,core_area_um2,51385.1
rcal,die_area_um2,51385.1
rcal,excepted_endpoints,16
rcal,exceptions,11
rcal,hold_slack_ns,0.008677
rcal,lane_cycles_per_group,326.598
rcal,max_delays_ns,13.75
rcal,period_ns,1.25
rcal,power_mw,100.227
rcal,power_outside_memories_mw,14.5948
rcal,setup_slack_ns,0.043731
rcal,synth_cells,42530
rcal,timed_endpoints,55251
rcal,wire_length_um,952642
