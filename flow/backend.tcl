# Set-up shared by the stages from the clock tree to the final layout

source [file join [file dirname [info script]] common.tcl]

set reports [file join $flow_dir reports]
file mkdir $reports

# Fast corner and shift mode
# The session starts with the slow libraries alone. The fast ones are read
# beside them and each corner becomes a scene, so that repair sees setup at
# SS and hold at FF together. The memory has one view, used in both. Scan
# shift is a scene of its own at FF: its crossings between clk and aclk
# carry 50 ps of port skew against 20 ps in functional use, so hold there
# binds first.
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
