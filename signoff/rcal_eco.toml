# Release 2.2: a reset of the clk domain alone clears IRQ_STATUS, a
# metal-only ECO from spare cells on release 2.1's routed layout
include = "signoff/rcal.limits.toml"
name = "rcal-eco22"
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

# Release 2.1's final layout is the start. Of the grid's layers, M1, M2 and
# M5 also carry signal wires, and a rewired spare cell's pins are reached on
# M1 and M2, so only M8 and M9 are held as layers. base_layers holds every
# cell, fill included, in its place: the change is in wiring and vias alone.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "M9"]

# A metal-only change adds, removes, resizes and moves no cell. Release 2.1's
# own goals stay.

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Release 1.1: area and power recovered by register-bank clock gating, against
# release 1.0 (run route-3: 59,900 placed, 100.94 mW of which 15.31 mW outside
# the memories, hold +10.1 ps at FF)

# Release 2.1: hold buffers, area and clock power recovered against release
# 2.0 (run route-9: 53,305 placed, 100.68 mW of which 15.05 mW outside the
# memories)

[[goal]]
figure = "placed_cells"
max = 52300

[[goal]]
figure = "power_mw"
max = 100.9

[[goal]]
figure = "power_outside_memories_mw"
value = "power_mw - macro_power_mw"
max = 14.8

[[goal]]
figure = "clock_power_mw"            # route-8's clock network, before the larger leaves of route-9
max = 3.94

[[goal]]
figure = "hold_slack_ns"             # the 8 ps kept for the SoC and later ECOs (specification, "Hold margin after routing")
min = 0.008
