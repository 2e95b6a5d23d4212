# Worst setup at SS and hold at FF between the units along the gather and lane paths

source [file join [file dirname [info script]] backend.tcl]
set checkpoint $::env(UNIT_CHECKPOINT)
load_checkpoint $checkpoint
backend_constraints
session_clock_rules
if {[string match *global_route* $checkpoint]} {
    estimate_parasitics -global_routing
    read_spef [file join $flow_dir 11_memory_clock_leaves.spef]
} else {
    estimate_parasitics -placement
}

# Units by flat instance name, without the netlist's escapes
set unit_patterns {
    bank_memories {^u_bank[./]g_bank\[\d+\][./]u_sram}
    gather        {^u_gather[./]}
    slices        {^g_lane\[\d+\][./]u_lane[./]g_slice\[\d+\]}
    lane_buses    {^g_lane\[\d+\][./]u_lane[./](bus|write|read|exponent)_\w+_q}
    lane_core     {^g_lane\[\d+\][./]u_lane[./](u_core|u_seq)[./]}
    smoother      {^u_smoother[./]}
}
set members {}
foreach cell [get_cells *] {
    set name [string map {\\ {}} [get_full_name $cell]]
    foreach {unit pattern} $unit_patterns {
        if {[regexp -- $pattern $name]} {
            dict lappend members $unit $cell
            break
        }
    }
}
dict for {unit pattern} $unit_patterns {
    if {![dict exists $members $unit]} {
        error "no cell matches $unit ($pattern)"
    }
}

proc worst_slack {from to side scene} {
    global members
    set ends [find_timing_paths -from [dict get $members $from] -to [dict get $members $to] \
        -path_delay $side -scenes $scene -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
        return "none"
    }
    set worst {}
    foreach end $ends {
        set slack [expr {1e12 * [$end slack]}]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return [format %.1f $worst]
}

set pairs {
    bank_memories slices
    gather slices
    gather lane_core
    slices lane_buses
    lane_buses lane_core
    lane_core lane_core
    lane_core lane_buses
    lane_buses slices
    lane_core smoother
}
set report [file join $reports ${checkpoint}_unit_paths.rpt]
set handle [open $report w]
puts $handle [format "%-14s %-14s %10s %10s" from to setup_ss hold_ff]
foreach {from to} $pairs {
    puts $handle [format "%-14s %-14s %10s %10s" $from $to \
        [worst_slack $from $to max slow] [worst_slack $from $to min fast]]
}
close $handle
puts [exec cat $report]
