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
rcal-eco,bench_group_cycles,320
rcal-eco,bench_groups,256
rcal-eco,bench_lanes,1
rcal-eco,bench_solve_cycles,83609
rcal-eco,cell_area_um2,7959.31
rcal-eco,core_area_um2,51385.1
rcal-eco,die_area_um2,51385.1
rcal-eco,excepted_endpoints,16
rcal-eco,exceptions,11
rcal-eco,hold_slack_ns,0.009862
rcal-eco,lane_cycles_per_group,326.598
rcal-eco,max_delays_ns,13.75
rcal-eco,period_ns,1.25
rcal-eco,power_mw,99.9545
rcal-eco,power_outside_memories_mw,14.322
rcal-eco,setup_slack_ns,0.027871
rcal-eco,synth_cells,42530
rcal-eco,timed_endpoints,55251
rcal-eco,wire_length_um,945643
