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
# keep all their tracks. The vertical layers give a fifth to detailed routing.
set_global_routing_layer_adjustment M2 0
set_global_routing_layer_adjustment M3 0.2
set_global_routing_layer_adjustment M4 0
set_global_routing_layer_adjustment M5 0.2
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0.2

# The router writes its congestion report only where edges overflow, so an
# old one goes first
file delete -force [file join $reports 11_congestion.rpt]

# The congestion rounds run to the end rather than stop where they gain
# little, since the mouths clear late
global_route -congestion_iterations 100 -congestion_report_file [file join $reports 11_congestion.rpt] -verbose
estimate_parasitics -global_routing
report_stage 11_before_repair

# Setup and limits on the routed wires. Hold waits for extraction: the
# estimate here reads the memories' wide clock leaves as plain wire, and
# padding by it cost 2,400 buffers that a run without them did not need.
repair_design
repair_timing -setup
detailed_placement

# All nets are routed again, so that the congestion table at the end of the
# log is that of the final routes
global_route -congestion_iterations 100 -congestion_report_file [file join $reports 11_congestion.rpt] -verbose
check_placement
estimate_parasitics -global_routing
report_stage 11_global_route
report_vt_shares [file join $reports 11_global_route_vt.rpt]

save_checkpoint 11_global_route
write_def [file join $flow_dir 11_global_route.def]
write_guides [file join $flow_dir 11_global_route.guide]
