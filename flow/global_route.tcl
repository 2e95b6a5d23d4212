# Global routing, and repair on its wires

source [file join [file dirname [info script]] backend.tcl]
load_checkpoint 10_post_cts
backend_constraints
session_clock_rules

# Capacity
# Every horizontal wire in the strip crosses the M5 straps, whose via stacks
# to the rails (an M4 pad every 0.54 um) and to the M8 straps (1.6 um of M6)
# the router already takes off those gcell edges. A capacity cut on the
# horizontal layers came on top of that and left the overflow on the strap
# columns alone (45 tracks in run route-1, 38 on this placement), so they
# keep all their tracks. The vertical layers give a fifth to detailed routing,
# M3 and M5 a sixth. With the memory clock leaves timed as sign-off reads
# them, rcal2's global routes ended one M3 track over in one gcell of the
# halo under coefficient memory 0 (run rcal2-route-2), and with the north
# strip rcal's ended one M5 track over in the same halo, beside a strap.
set_global_routing_layer_adjustment M2 0
set_global_routing_layer_adjustment M3 0.15
set_global_routing_layer_adjustment M4 0
set_global_routing_layer_adjustment M5 0.15
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0.2

# The router writes its congestion report only where edges overflow, so an
# old one goes first
file delete -force [file join $reports 11_congestion.rpt]

# The congestion rounds run to the end rather than stop where they gain
# little, since the mouths clear late
global_route -congestion_iterations 100 -congestion_report_file [file join $reports 11_congestion.rpt] -verbose
estimate_parasitics -global_routing
set leaf_spef [file join $flow_dir 11_memory_clock_leaves.spef]
memory_clock_parasitics $leaf_spef
report_stage 11_before_repair

# Setup and limits on the routed wires. Hold repair waits for extraction in
# the ECO stage. Setup repair here only sizes cells: the global routes' wire
# estimate read setup at SS 256 ps worse than the routed layout's extraction
# on route-11 and 216 ps worse on route-12's first attempt, and buffers put
# in against that estimate (769 there, with one track of overflow) cost cells
# and tracks that the ECO stage, which repairs on the extraction with every
# move, does not need.
repair_design
repair_timing -setup -skip_buffering
detailed_placement

# All nets are routed again, so that the congestion table at the end of the
# log is that of the final routes
global_route -congestion_iterations 100 -congestion_report_file [file join $reports 11_congestion.rpt] -verbose
check_placement
estimate_parasitics -global_routing
memory_clock_parasitics $leaf_spef
report_stage 11_global_route
report_vt_shares [file join $reports 11_global_route_vt.rpt]
check_spares [file join $flow_dir spares_placed.txt] 1

save_checkpoint 11_global_route
write_def [file join $flow_dir 11_global_route.def]
write_guides [file join $flow_dir 11_global_route.guide]
