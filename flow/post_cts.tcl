# Timing repair behind the clock tree, at the slow and fast corners

source [file join [file dirname [info script]] backend.tcl]
load_checkpoint 9_scan_order

# Constraints again, now that the clocks are propagated and the port
# budgets count from the tree's mean arrival
backend_constraints
session_clock_rules
estimate_parasitics -placement
set leaf_spef [file join $flow_dir 10_memory_clock_leaves.spef]
memory_clock_parasitics $leaf_spef
report_stage 10_before_repair

# Limits first, since the tree moved cells and loads
repair_design

# Setup at SS, then hold at FF with a margin for extraction and crosstalk
set setup_margin 0
set hold_margin 10
repair_timing -setup -setup_margin $setup_margin
set hold_repair_options {}
run_hook post_cts
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options

# Hold buffers can land on long wires, so the limits are checked once more
# behind them
repair_design

detailed_placement
check_placement
estimate_parasitics -placement
memory_clock_parasitics $leaf_spef
report_stage 10_post_cts
report_vt_shares [file join $reports 10_post_cts_vt.rpt]
check_spares [file join $flow_dir spares_placed.txt] 1

save_checkpoint 10_post_cts
