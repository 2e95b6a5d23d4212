# Timing repair behind the clock tree, at the slow and fast corners

source [file join [file dirname [info script]] backend.tcl]
load_checkpoint 9_cts

# Constraints again, now that the clocks are propagated and the port
# budgets count from the tree's mean arrival
backend_constraints
session_clock_rules
estimate_parasitics -placement
report_stage 10_before_repair

# Limits first, since the tree moved cells and loads
repair_design

# Setup at SS, then hold at FF with a margin for extraction and crosstalk
set setup_margin 0
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Hold buffers in front of the memories drive the long wires up the
# channels, so the limits are checked once more behind them
repair_design

detailed_placement
check_placement
estimate_parasitics -placement
report_stage 10_post_cts
report_vt_shares [file join $reports 10_post_cts_vt.rpt]

save_checkpoint 10_post_cts
