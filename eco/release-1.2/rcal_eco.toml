# Release 1.2: the held-start ECO on release 1.1's routed database
include = "signoff/rcal.limits.toml"
name = "rcal-eco"
design = "eco/design.json"
related_clocks = [["clk", "aclk"]]   # aclk is divided from the source of clk, every rising edge aligned

[files]
synth = "build/eco/synth/rcal.v"
def = "build/eco/flow/final.def"
gds = "build/eco/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]   # overwrites on a write, unlike the kit's model, which ORs

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the physical flow swaps the flip-flops for scan flip-flops and stitches the chains after synthesis"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32 bits wide and address bits 1:0 are ignored (interface specification, Registers)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
reason = "asserted asynchronously by the SoC, released through the clk domain's two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
reason = "asserted asynchronously by the SoC, released through the aclk domain's two-stage synchronizer"

# Release 1.1's routed layout (run route-5) is the start. Of the power grid's
# layers (M1 and M2 rails, M5 straps, M8, M9), M1, M2 and M5 also carry
# signal wires, which the check compares too: every new pin is reached by a
# via from M1 to M2, and two nets that already ran on M5 got a short jog
# there. So only M8 and M9 are held. The fill cells taken out under the new
# cells need no entry, since the check does not count fill cells, and it
# refuses an entry that matches no change.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9"]
except = ["u_gather.start_held$_SDFF_PP0_"]
reason = "the new start_held register's clock pin joins leaf clknet_leaf_87_clk of the built tree, whose cells and places stay"

# Release 1.2's own goals: the ECO adds at most twice the cells and reroutes
# at most twice the nets of the estimate made before it ran (12 cells, 21
# nets, block specification "Release 1.2 ECO"), moves no cell, and keeps
# release 1.1's size, hold margin and power

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 24

[[goal]]
figure = "nets_rerouted"
max = 42

[[goal]]
figure = "placed_cells"
max = 55000

[[goal]]
figure = "hold_slack_ns"             # the 8 ps kept for the SoC and later ECOs (specification, "Hold margin after routing")
min = 0.008

[[goal]]
figure = "power_mw"
max = 100.9

[[goal]]
figure = "power_outside_memories_mw"
value = "power_mw - macro_power_mw"
max = 15.3
