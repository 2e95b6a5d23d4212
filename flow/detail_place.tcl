# Port buffers, electrical repair and legal placement

source [file join [file dirname [info script]] common.tcl]
load_checkpoint 7_scan_stitch
apply_constraints

estimate_parasitics -placement
buffer_ports
repair_design

detailed_placement
improve_placement

# Timing repair moves and resizes cells, so the electrical repair runs
# again behind it
estimate_parasitics -placement
repair_timing -setup
repair_design
detailed_placement
check_placement -verbose
check_macros
check_supplies

# Placed timing and size
estimate_parasitics -placement
set reports [file join $flow_dir reports]
file mkdir $reports
check_constraints [file join $reports place_unconstrained.rpt]
report_worst_slack -max -digits 1 > [file join $reports place_slack.rpt]
report_tns -max -digits 1 >> [file join $reports place_slack.rpt]
report_worst_slack -min -digits 1 >> [file join $reports place_slack.rpt]
set clk_path [lindex [find_timing_paths -path_delay max -path_group clk -group_path_count 1] 0]
set clk_slack [get_property $clk_path slack]
set handle [open [file join $reports place_slack.rpt] a]
puts $handle [format "clk worst slack %.1f, goal %s: %s" $clk_slack $setup_wns_goal_ps \
    [expr {$clk_slack >= $setup_wns_goal_ps ? "met" : "missed"}]]
close $handle
foreach group {clk aclk} {
    report_checks -path_delay max -path_group $group -group_path_count 5 \
        -fields {slew cap fanout} -digits 1 > [file join $reports place_paths_$group.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports place_electrical.rpt]
report_design_area
report_instance_classes [file join $reports place_instances.rpt]
report_port_tree scan_en [file join $reports place_scan_enable.rpt]

save_checkpoint 8_detail_place
write_def [file join $flow_dir 8_detail_place.def]

# Taps have no function and no timing view, so the netlist for the
# equivalence check leaves them out
write_verilog -remove_cells $tap_master [file join $flow_dir 8_detail_place.v]
