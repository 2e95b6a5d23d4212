# Last repairs on the routed database, with an incremental route

source [file join [file dirname [info script]] backend.tcl]
load_checkpoint 12_detail_route
backend_constraints

set block [ord::get_db_block]

# Hold targets
# Each scene has its own, but the repair pads every scene to one margin, so
# it aims at the largest and each scene is then held to its own.
foreach scene {slow fast shift_fast} {
    if {![dict exists $eco_hold_targets $scene]} {
        error "eco_hold_targets gives no target for scene $scene"
    }
}
set setup_margin 0
set hold_margin [tcl::mathfunc::max {*}[dict values $eco_hold_targets]]
set hold_repair_options {}
run_hook eco

# Port ends
# The ports' budgets count from the register nearest the mean clock arrival.
# The flow times every corner in one session and picks the register nearest
# the mean at all of them, sign-off times each corner alone and picks the
# nearest at that one, so a port end can read better in the flow than in
# sign-off by the two registers' difference. Ends from an input port get the
# scene's offset on top of its target, and a buffer in front of the end pin
# where they miss it.
dict for {scene offset} $eco_port_hold_offsets {
    if {![dict exists $eco_hold_targets $scene]} {
        error "eco_port_hold_offsets names scene $scene, which has no hold target"
    }
}
set port_hold_buffer BUFx2_ASAP7_75t_R

proc port_target {scene} {
    global eco_hold_targets eco_port_hold_offsets
    set target [dict get $eco_hold_targets $scene]
    if {[dict exists $eco_port_hold_offsets $scene]} {
        set target [expr {$target + [dict get $eco_port_hold_offsets $scene]}]
    }
    return $target
}

# Ends under their scene's hold target, one line each. Slacks count to a
# tenth of a ps, since the repair can leave an end a hair under its margin.
proc hold_misses {} {
    global eco_hold_targets
    set misses {}
    dict for {scene target} $eco_hold_targets {
        foreach end [find_timing_paths -path_delay min -scenes $scene -slack_max [expr {$target - 0.05}] \
                         -group_path_count 100000 -endpoint_path_count 1] {
            lappend misses [format "%-10s %+7.2f ps, target %s ps  %s" $scene [expr {1e12 * [$end slack]}] $target \
                [get_full_name [$end pin]]]
        }
        set target [port_target $scene]
        foreach end [find_timing_paths -path_delay min -scenes $scene -from [all_inputs] \
                         -slack_max [expr {$target - 0.05}] -group_path_count 100000 -endpoint_path_count 1] {
            if {1e12 * [$end slack] >= [dict get $eco_hold_targets $scene] - 0.05} {
                lappend misses [format "%-10s %+7.2f ps, port target %s ps  %s" $scene [expr {1e12 * [$end slack]}] \
                    $target [get_full_name [$end pin]]]
            }
        }
    }
    return $misses
}

# A buffer in front of each port end under its port target, until none is,
# at most four on one pin
proc repair_port_ends {} {
    global eco_port_hold_offsets port_hold_buffer
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set added 0
    for {set pass 0} {$pass < 4} {incr pass} {
        set pins {}
        dict for {scene offset} $eco_port_hold_offsets {
            set target [port_target $scene]
            foreach end [find_timing_paths -path_delay min -scenes $scene -from [all_inputs] \
                             -slack_max [expr {$target - 0.05}] -group_path_count 100000 -endpoint_path_count 1] {
                dict set pins [get_full_name [$end pin]] [$end pin]
            }
        }
        if {[dict size $pins] == 0} {
            break
        }
        dict for {name pin} $pins {
            set iterm [sta::sta_to_db_pin $pin]
            lassign [$iterm getAvgXY] - x y
            insert_buffer -buffer_cell $port_hold_buffer -load_pins [list $pin] -buffer_name hold -net_name hold_net \
                -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            incr added
        }
    }
    puts "ECO: $added buffers in front of port ends under their port targets"
}

proc has_violations {setup_margin} {
    foreach scene {slow fast} {
        if {[scene_slack $scene max] < $setup_margin} {
            return 1
        }
    }
    if {[llength [hold_misses]] > 0} {
        return 1
    }
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
}

# Each net as its pins and their places, to find what a repair touched
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

set logs [file join $flow_dir logs]
set spef [file join $flow_dir 13_eco.spef]
set spef_before [file join $flow_dir 13_before_eco.spef]
signoff_parasitics [file join $flow_dir 12_detail_route.def] $spef_before [file join $logs 13_eco_extract_0.log]
report_stage 13_before_eco

set violations_path [file join $reports 13_eco_violations.txt]
set def [file join $flow_dir 13_eco.def]
set clean [expr {![has_violations $setup_margin]}]
if {$clean} {
    puts "ECO: every end meets its margin and no slew or capacitance limit fails; nothing changed"
    file copy -force [file join $reports 12_route_violations.txt] $violations_path
    file copy -force $spef_before $spef
    write_def $def
}

# Rounds of repair and routing. Routing can slow a hold end that the repair
# left alone (route-7's worst end fell from +18.3 to +13.9 ps when its
# capture leaf was wired anew), so each round is timed again on its own
# extraction, and ends under their targets get another round.
set round 0
while {!$clean} {
    incr round
    set before [net_signatures]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # Repair on the extracted wires. Every placed cell is locked, so that
    # only new and resized cells move and the rest of the routing stands.
    global_route -start_incremental
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    # Routing draws a new buffer's wire longer than the estimate that sized
    # it: on rcal's first closing layout a BUFx2 that the repair put on an
    # 86 um net left its load at 331 ps once routed, against 320. The repair
    # keeps a tenth of each slew limit in hand.
    repair_design -slew_margin 10
    repair_timing -setup -setup_margin $setup_margin
    # Routing beside a repaired end moves its neighbours by up to 0.6 ps
    # (rcal2 in release 2.1: each of three rounds left 2 to 10 ends between
    # 8.4 and 8.9 ps against 9), so each later round aims a step higher.
    repair_timing -hold -hold_margin [expr {$hold_margin + ($round - 1) * $eco_round_margin_step}] {*}$hold_repair_options
    repair_port_ends
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "LOCKED"
                && (![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName])} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement

    # Nets whose pins changed lose their wires and are routed again
    set after [net_signatures]
    set rerouted 0
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr rerouted
        }
    }
    puts "ECO round $round: $rerouted nets to route again"
    global_route -end_incremental
    detailed_route -output_drc [file join $reports 13_eco_drc.rpt] \
        -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max -verbose 1

    # The router can stop with violations left once its rounds stop gaining.
    # On rcal2's trial layout D it left 244 after the ECO's 161 hold buffers,
    # and one more call from there cleared them in 43 s, so up to two more
    # calls are made before the stage gives up.
    for {set call 1} {$call < 3 && [drt::detailed_route_num_drvs] > 0} {incr call} {
        puts "ECO round $round: [drt::detailed_route_num_drvs] routing violations left, routing again"
        detailed_route -output_drc [file join $reports 13_eco_drc.rpt] \
            -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max -verbose 1
    }
    set handle [open $violations_path w]
    puts $handle [drt::detailed_route_num_drvs]
    close $handle

    write_def $def
    signoff_parasitics $def $spef [file join $logs 13_eco_extract_$round.log]
    set misses [hold_misses]
    set handle [open [file join $reports 13_eco_hold_misses_$round.txt] w]
    puts $handle [join $misses \n]
    close $handle
    puts "ECO round $round: [llength $misses] ends under their hold targets after routing, counted in each scene"
    # Routing can also stretch a net that the repair buffered past a slew
    # or load limit, so those count as well
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts "ECO round $round: $limits pins over a slew or capacitance limit after routing"
    if {[llength $misses] == 0 && $limits == 0} {
        set clean 1
    } elseif {$round >= $eco_rounds} {
        error "[llength $misses] ends under their hold targets and $limits pins over a slew or capacitance limit\
            after round $round of $eco_rounds, hold ends listed in [file join $reports 13_eco_hold_misses_$round.txt]:\n[join [lrange $misses 0 19] \n]"
    }
}

check_spares [file join $flow_dir spares_placed.txt] 1
save_checkpoint 13_eco
report_stage 13_eco
