name,figure,value
rcal,bench_group_cycles,320
rcal,bench_groups,256
rcal,bench_lanes,1
rcal,bench_solve_cycles,83609
rcal,cell_area_um2,8002.63
rcal,core_area_um2,51385.1
rcal,die_area_um2,51385.1
rcal,excepted_endpoints,286
rcal,exceptions,13
rcal,hold_slack_ns,0.010186
rcal,lane_cycles_per_group,326.598
rcal,max_delays_ns,13.75
rcal,period_ns,1.25
rcal,power_mw,100.337
rcal,power_outside_memories_mw,14.7054
rcal,setup_slack_ns,0.035374
rcal,synth_cells,42530
rcal,timed_endpoints,55256
rcal,wire_length_um,984088
rcal-eco131,bench_group_cycles,320
rcal-eco131,bench_groups,256
rcal-eco131,bench_lanes,1
rcal-eco131,bench_solve_cycles,83609
rcal-eco131,cell_area_um2,8144.53
rcal-eco131,core_area_um2,51385.1
rcal-eco131,die_area_um2,51385.1
rcal-eco131,excepted_endpoints,16
rcal-eco131,exceptions,11
rcal-eco131,hold_slack_ns,0.00868
rcal-eco131,lane_cycles_per_group,326.598
rcal-eco131,max_delays_ns,13.75
rcal-eco131,period_ns,1.25
rcal-eco131,power_mw,100.228
rcal-eco131,power_outside_memories_mw,14.5957
rcal-eco131,setup_slack_ns,0.043716
rcal-eco131,synth_cells,40681
rcal-eco131,timed_endpoints,55256
rcal-eco131,wire_length_um,953006
rcal-eco22,bench_group_cycles,320
rcal-eco22,bench_groups,256
rcal-eco22,bench_lanes,1
rcal-eco22,bench_solve_cycles,83609
rcal-eco22,cell_area_um2,8002.63
rcal-eco22,core_area_um2,51385.1
rcal-eco22,die_area_um2,51385.1
rcal-eco22,excepted_endpoints,286
rcal-eco22,exceptions,13
rcal-eco22,hold_slack_ns,0.010186
rcal-eco22,lane_cycles_per_group,326.598
rcal-eco22,max_delays_ns,13.75
rcal-eco22,period_ns,1.25
rcal-eco22,power_mw,100.338
rcal-eco22,power_outside_memories_mw,14.7056
rcal-eco22,setup_slack_ns,0.035353
rcal-eco22,synth_cells,42686
rcal-eco22,timed_endpoints,55261
rcal-eco22,wire_length_um,984159
rcal2,bench_group_cycles,320
rcal2,bench_groups,256
rcal2,bench_lanes,2
rcal2,bench_solve_cycles,41931
rcal2,cell_area_um2,11990.1
rcal2,channel_cycles,41931
rcal2,core_area_um2,57223.6
rcal2,die_area_um2,57223.6
rcal2,excepted_endpoints,286
rcal2,exceptions,13
rcal2,hold_slack_ns,0.011748
rcal2,max_delays_ns,13.75
rcal2,period_ns,1.25
rcal2,power_mw,107.292
rcal2,power_outside_memories_mw,21.6455
rcal2,setup_slack_ns,0.017038
rcal2,synth_cells,64157
rcal2,timed_endpoints,78507
rcal2,wire_length_um,1.30353e+06
rcal2-eco22,bench_group_cycles,320
rcal2-eco22,bench_groups,256
rcal2-eco22,bench_lanes,2
rcal2-eco22,bench_solve_cycles,41931
rcal2-eco22,cell_area_um2,11990.1
rcal2-eco22,channel_cycles,41931
rcal2-eco22,core_area_um2,57223.6
rcal2-eco22,die_area_um2,57223.6
rcal2-eco22,excepted_endpoints,286
rcal2-eco22,exceptions,13
rcal2-eco22,hold_slack_ns,0.01174
rcal2-eco22,max_delays_ns,13.75
rcal2-eco22,period_ns,1.25
rcal2-eco22,power_mw,107.293
rcal2-eco22,power_outside_memories_mw,21.6462
rcal2-eco22,setup_slack_ns,0.017038
rcal2-eco22,synth_cells,64359
rcal2-eco22,timed_endpoints,78512
rcal2-eco22,wire_length_um,1.3038e+06
