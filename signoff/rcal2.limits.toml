# Maltase-RCAL, the specification's limits for the two-lane block rcal2

kind = "block"
kit = "asap7"
cells = 160000                 # twice the estimated 80,000 placed instances of two lanes with spare cells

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
figure = "bench_lanes"
min = 2
max = 2

[[goal]]
figure = "channel_cycles"            # 55 us at 800 MHz for a full channel of 256 tone groups
value = "bench_solve_cycles * 256 / bench_groups"
max = 44000

# Outline, fixed at RTL freeze: 481.680 x 118.800 um, where the cells entering
# placement (10,554.0 um2) with the spare cells' 2.1% reserve fill 52% of the
# area left by the memories and halos

[[goal]]
figure = "die_area_um2"
min = 57222.6
max = 57224.6
