# Maltase-RCAL, the specification's limits for the flat block rcal

kind = "block"
kit = "asap7"
cells = 100000                 # twice the planned 50,000 placed instances

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"               # M8 and M9 carry power only

[power]
macro_mw = { fakeram_256x128 = 2.0 }   # every SRAM taken as active

# Clocks, by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["aclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.075]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = ["aclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.075]
optional = true                # binds wherever the shift constraints create aclk

# Port budgets, by interface and mode

[[timing.port]]
name = ["meas_*", "chest_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["cal_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Throughput of the workload run

[[goal]]
figure = "bench_group_cycles"
max = 340

[[goal]]
figure = "lane_cycles_per_group"     # 344 x 256 / 2 = 44,032 cycles for a channel with two lanes
value = "bench_solve_cycles * bench_lanes / bench_groups"
max = 344

# Outline, fixed at RTL freeze: 457.488 x 112.320 um, where the cells entering
# placement (7,737.6 um2) fill 52% of the area left by the memories and halos

[[goal]]
figure = "die_area_um2"
min = 51384.0
max = 51386.0
