name,figure,value
rcal,bench_group_cycles,320
rcal,bench_groups,256
rcal,bench_lanes,1
rcal,bench_solve_cycles,83609
rcal,cell_area_um2,7958.38
rcal,core_area_um2,51385.1
rcal,die_area_um2,51385.1
rcal,excepted_endpoints,16
rcal,exceptions,11
rcal,hold_slack_ns,0.009863
rcal,lane_cycles_per_group,326.598
rcal,max_delays_ns,13.75
rcal,period_ns,1.25
rcal,power_mw,99.953
rcal,power_outside_memories_mw,14.3205
rcal,setup_slack_ns,0.02787
rcal,synth_cells,42689
rcal,timed_endpoints,55244
rcal,wire_length_um,945454
