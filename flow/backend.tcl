# Set-up shared by the stages from the clock tree to the final layout

source [file join [file dirname [info script]] common.tcl]

set reports [file join $flow_dir reports]
file mkdir $reports

# Fast corner and shift mode
# The session starts with the slow libraries alone. The fast ones are read
# beside them and each corner becomes a scene, so that repair sees setup at
# SS and hold at FF together. The memory has one view, used in both. Scan
# shift is a scene of its own at FF. test_mode puts the aclk domain on clk
# there, so the paths between the two domains are timed within one clock,
# and the indirect access words keep the hold check that the functional
# constraints take off them.
proc add_scenes {} {
    global liberty_slow platform_dir
    set slow_files {}
    set fast_files {}
    foreach lib $liberty_slow {
        set slow [file join $platform_dir lib NLDM $lib]
        set fast [string map {_SS_ _FF_} $slow]
        if {$fast ne $slow} {
            read_liberty $fast
        }
        lappend slow_files $slow
        lappend fast_files $fast
    }
    read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
    define_scene slow -mode func -liberty $slow_files
    define_scene fast -mode func -liberty $fast_files
    define_scene shift_fast -mode shift -liberty $fast_files
}

# Constraints of the stages behind the tree
# Clock wires are estimated on M5, where the trunks and the memories' wide
# leaves run; the platform's clock estimate is three times as resistive and
# would have hold repair pad paths into the memories that extraction clears.
proc backend_constraints {} {
    set ::clock_tree_built 1
    set_mode func
    apply_constraints
    set_wire_rc -clock -layer M5
    add_scenes
    run_hook repair
}

# The memories' wide clock rule
set memory_clock_rule memory_clock_wide
set memory_clock_widths {M5 0.12 M7 0.16}
set memory_clock_spacings {M5 0.072 M7 0.072}

# Wire estimates read only the routing rules made in the session, and take
# a rule that comes with the database as plain wire, which put the memories'
# clock 50 ps late. Stages that repair on estimates therefore move the nets
# on the memory clock rule to a copy made in the session, which routes the
# same.
proc session_clock_rules {} {
    global memory_clock_rule memory_clock_widths memory_clock_spacings
    set block [ord::get_db_block]
    set nets {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule ne "NULL" && [string match ${memory_clock_rule}* [$rule getName]]} {
            lappend nets [$net getName]
        }
    }
    if {[llength $nets] == 0} {
        return
    }
    set copy ${memory_clock_rule}_[llength [$block getNonDefaultRules]]
    create_ndr -name $copy -width $memory_clock_widths -spacing $memory_clock_spacings
    foreach net $nets {
        assign_ndr -ndr $copy -net $net
    }
}

# Memory clock leaves
# Each leaf runs up its channel on M7 at the rule's 160 nm. Sign-off's
# extraction reads that wire at M7's default width, about 1,250 ohm for an
# 87 um leaf, where the rule's width gives about 335 and the global routes
# on M3 over 3,000. Read too low, the leaves make the memory clocks early
# at SS and hold repair pads the memory read paths (72 buffers in run
# route-7), and read too high, they take the memories' lead and the setup
# repair on global routes buffers the memory inputs (run memhold-1). Stages
# that repair hold therefore give each leaf sign-off's reading after every
# estimate: the rule's widest layer at its default width, the via stacks
# down to both pins with the kit's cut resistances, and the layer's
# capacitance per length.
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
    set ohm_per_um [expr {[$layer getResistance] * $dbu / [$layer getWidth]}]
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
    puts [format "Memory clock leaves: %d, from %s on %s at %.3f um" $count $path [$layer getName] \
        [expr {double([$layer getWidth]) / $dbu}]]
}

# Settings that only one tool set needs live beside its commands, outside
# the flow; a stage sources them by name when they are there.
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return
    }
    set path [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $path]} {
        puts "Hook $path"
        uplevel #0 [list source $path]
    }
}

# Slack in ps by scene, from the timer's seconds
proc scene_slack {scene side} {
    return [expr {1e12 * [sta::worst_slack_scene [sta::find_scene $scene] $side]}]
}

proc scene_tns {scene side} {
    return [expr {1e12 * [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]}]
}

# Timing, limits and size after a stage: a report for reading and one line
# a scene in summary.txt for the run table
proc report_stage {stage} {
    global reports
    set path [file join $reports ${stage}_timing.rpt]
    set handle [open $path w]
    foreach scene {slow fast} {
        puts $handle [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" $scene \
            [scene_slack $scene max] [scene_tns $scene max] [scene_slack $scene min] [scene_tns $scene min]]
    }
    puts $handle [format "shift hold WNS %8.1f ps  TNS %10.1f ps" [scene_slack shift_fast min] [scene_tns shift_fast min]]
    puts $handle [format "setup endpoints failing %d, hold endpoints failing %d" \
        [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
    puts $handle [format "limits failing: slew %d, capacitance %d, fanout %d" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    close $handle

    set summary [open [file join $reports summary.txt] a]
    foreach scene {slow fast} {
        puts $summary [format "%-16s %-5s wns %8.1f tns %10.1f whs %8.1f ths %10.1f" $stage $scene \
            [scene_slack $scene max] [scene_tns $scene max] [scene_slack $scene min] [scene_tns $scene min]]
    }
    close $summary

    foreach group {clk aclk} {
        report_checks -path_delay max -path_group $group -scenes slow -group_path_count 5 \
            -fields {slew cap fanout} -digits 1 > [file join $reports ${stage}_setup_$group.rpt]
        report_checks -path_delay min -path_group $group -scenes fast -group_path_count 5 \
            -fields {slew cap fanout} -digits 1 > [file join $reports ${stage}_hold_$group.rpt]
    }
    report_check_types -max_slew -max_capacitance -max_fanout -violators \
        > [file join $reports ${stage}_electrical.rpt]
    report_instance_classes [file join $reports ${stage}_instances.rpt]
    puts [exec cat $path]
}

# Threshold-voltage shares of the logic, by the masters' suffixes
proc report_vt_shares {path} {
    set counts {L 0 R 0 SL 0}
    set total 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match FILLER* [$master getName]]} {
            continue
        }
        if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
            dict incr counts $vt
            incr total
        }
    }
    set handle [open $path w]
    dict for {vt count} $counts {
        puts $handle [format "%-3s %6d %6.2f%%" $vt $count [expr {100.0 * $count / max($total, 1)}]]
    }
    close $handle
    puts [exec cat $path]
}

set extract_script [file join [file dirname [info script]] extract.tcl]

# Parasitics as sign-off extracts them, from a DEF in OpenROAD. The router's
# own extraction leaves out the cut resistances, and read route-7's worst
# hold end 5 ps better than sign-off. Extracting in this session would also
# drop the router's patches from the database that the stage writes.
proc signoff_parasitics {def spef log} {
    global extract_script
    file delete -force $spef
    set ::env(EXTRACT_DEF) $def
    set ::env(EXTRACT_SPEF) $spef
    exec $::env(FLOW_EXTRACTOR) -exit -no_splash -threads $::env(FLOW_THREADS) -log $log $extract_script >& /dev/null
    if {![file readable $spef]} {
        error "no parasitics from $def, see $log"
    }
    read_spef $spef
}
