# Global routing, and repair on its wires

source [file join [file dirname [info script]] backend.tcl]
load_checkpoint 10_post_cts
backend_constraints
session_clock_rules

# Memory clock leaves
# The estimate takes each wire at its layer's default width, and the global
# routes run the leaves up the channels on M3, where detailed routing draws
# them on M7 at 160 nm. A leaf then read over 3,000 ohm against the 350 of
# extraction, the memory clocks looked as late as the registers', and the
# setup repair, which also mends large hold misses, buffered the memory
# inputs. Each leaf therefore gets its own parasitics after every estimate:
# the rule's widest layer at the rule's width, the via stacks down to both
# pins, and that layer's capacitance per length, which the wider spacing
# hardly changes.
proc spef_name {name} {
    return [regsub -all {[^A-Za-z0-9_]} [string map {\\ {}} $name] {\\&}]
}

proc via_stack_resistance {iterm top_layer} {
    set layer NULL
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            if {$layer eq "NULL" || [[$box getTechLayer] getRoutingLevel] > [$layer getRoutingLevel]} {
                set layer [$box getTechLayer]
            }
        }
    }
    set resistance 0.0
    while {$layer ne "NULL" && $layer ne $top_layer} {
        set layer [$layer getUpperLayer]
        if {[$layer getType] eq "CUT"} {
            set resistance [expr {$resistance + [$layer getResistance]}]
        }
    }
    return $resistance
}

proc memory_clock_parasitics {path} {
    global memory_clock_rule memory_clock_widths
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]

    set width 0.0
    foreach {name rule_width} $memory_clock_widths {
        if {$rule_width > $width} {
            set layer [$tech findLayer $name]
            set width $rule_width
        }
    }
    set ohm_per_um [expr {[$layer getResistance] / $width}]
    set pf_per_um [expr {[$layer getCapacitance] * [$layer getWidth] / double($dbu)}]

    set handle [open $path w]
    puts $handle "*SPEF \"IEEE 1481-1998\"\n*DESIGN \"[$block getName]\"\n*DATE \"\"\n*VENDOR \"\"\n*PROGRAM \"\"\n*VERSION \"\""
    puts $handle "*DESIGN_FLOW \"PIN_CAP NONE\"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER \[\]"
    puts $handle "*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n"
    set count 0
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || ![string match ${memory_clock_rule}* [$rule getName]]} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] != 2 || [[lindex $iterms 0] isOutputSignal] == [[lindex $iterms 1] isOutputSignal]} {
            error "memory clock leaf [$net getName] is not one driver and one load"
        }
        if {[[lindex $iterms 0] isOutputSignal]} {
            lassign $iterms driver load
        } else {
            lassign $iterms load driver
        }
        lassign [$driver getAvgXY] - x1 y1
        lassign [$load getAvgXY] - x2 y2
        set length [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($dbu)}]
        set wire [expr {$ohm_per_um * $length}]
        set cap [expr {$pf_per_um * $length}]

        set name [spef_name [$net getName]]
        set from [spef_name [[$driver getInst] getName]]:[[$driver getMTerm] getName]
        set to [spef_name [[$load getInst] getName]]:[[$load getMTerm] getName]
        puts $handle "*D_NET $name $cap\n*CONN\n*I $from O\n*I $to I\n*CAP"
        puts $handle "1 $name:1 [expr {$cap / 2}]\n2 $name:2 [expr {$cap / 2}]\n*RES"
        puts $handle "1 $from $name:1 [via_stack_resistance $driver $layer]\n2 $name:1 $name:2 $wire"
        puts $handle "3 $name:2 $to [via_stack_resistance $load $layer]\n*END\n"
        incr count
    }
    close $handle
    if {$count == 0} {
        error "no net has the memory clock rule"
    }
    read_spef $path
    puts [format "Memory clock leaves: %d, from %s on %s at %.3f um" $count $path [$layer getName] $width]
}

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
set leaf_spef [file join $flow_dir 11_memory_clock_leaves.spef]
memory_clock_parasitics $leaf_spef
report_stage 11_before_repair

# Setup and limits on the routed wires. Hold repair waits for extraction in
# the ECO stage.
repair_design
repair_timing -setup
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
