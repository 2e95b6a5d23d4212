# Worst setup ends at SS or worst hold ends at FF of the final layout, in both modes

source [file join [file dirname [info script]] .. flow block_settings.tcl]

foreach name {WORST_ODB WORST_CORNER WORST_REPORT WORST_FLOW_SPEF FLOW_SDC FLOW_SHIFT_SDC} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set odb $::env(WORST_ODB)
set corner $::env(WORST_CORNER)
set report_path $::env(WORST_REPORT)
set path_count 3

# Setup is read at the slow corner and hold at the fast one, as sign-off does
switch $corner {
    slow { set tag SS; set side max; set check setup }
    fast { set tag FF; set side min; set check hold }
    default { error "unknown corner '$corner'; give slow or fast" }
}
if {![file readable $odb]} {
    error "no database $odb"
}
set sdcs [list func $::env(FLOW_SDC) shift $::env(FLOW_SHIFT_SDC)]
foreach {mode sdc} $sdcs {
    if {![file readable $sdc]} {
        error "no constraints '$sdc' for mode $mode"
    }
}

# Sign-off's extraction of this corner where it is there, else the flow's own
set spef ""
if {[info exists ::env(WORST_SIGNOFF_SPEF_DIR)] && $::env(WORST_SIGNOFF_SPEF_DIR) ne ""} {
    set spef [file join $::env(WORST_SIGNOFF_SPEF_DIR) $tag.spef]
    set parasitics "sign-off's extraction, $spef"
}
if {$spef eq "" || ![file readable $spef]} {
    set spef $::env(WORST_FLOW_SPEF)
    set parasitics "the flow's final extraction, $spef"
}
if {![file readable $spef]} {
    error "no parasitics: neither sign-off's $tag.spef nor $spef"
}

# One corner a session
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set libraries {}
foreach lib $liberty_slow {
    set path [string map [list _SS_ _${tag}_] [file join $platform_dir lib NLDM $lib]]
    read_liberty $path
    lappend libraries $path
}
read_db $odb

# Scenes come before the constraints, so that the port budgets find the
# tree's mean arrival in each mode
foreach {mode sdc} $sdcs {
    set_mode $mode
    define_scene ${mode}_$corner -mode $mode -liberty $libraries
}

# The budgets' reference register is chosen on the extracted wires. The
# parasitics are read again behind the constraints, as sign-off does.
read_spef $spef
set ::clock_tree_built 1
foreach {mode sdc} $sdcs {
    read_sdc -mode $mode $sdc
}
read_spef $spef
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "no annotation count from report_parasitic_annotation"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return -
    }
    return [get_name $clock]
}

proc routed_length {net_name} {
    global block dbu
    set net [$block findNet $net_name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        return 0.0
    }
    return [expr {double([[$net getWire] getLength]) / $dbu}]
}

# Stages of one path from its full report. A line with a fan-out is a
# driver (a cell output or an input port), whose delay is the cell's; any
# other pin line is a load, whose delay is the wire's. The launch stage is
# the startpoint's own line (clock to output, or the port's input).
proc path_stages {text start_pin} {
    set stages {}
    set net ""
    set started 0
    foreach line [split $text "\n"] {
        if {[string match "*data arrival time*" $line]} {
            break
        }
        if {[regexp {^\s+(\S+) \(net\)$} $line -> name]} {
            set net $name
            continue
        }
        if {![regexp {^\s*(\d+)?\s+(-?[\d.]+)\s+-?[\d.]+ [\^v] (\S+) \(([^)]+)\)$} $line -> fanout delay pin cell]} {
            continue
        }
        if {!$started} {
            if {$pin ne $start_pin} {
                continue
            }
            set started 1
        }
        if {$fanout ne ""} {
            lappend stages [list cell $pin $cell $delay $fanout]
        } else {
            lappend stages [list wire $pin $cell $delay $net]
        }
    }
    if {!$started} {
        error "startpoint $start_pin is not in its own path report"
    }
    return $stages
}

set handle [open $report_path.new w]
set detail_path [file rootname $report_path]_paths.rpt
set detail [open $detail_path w]
puts $handle "Worst $check ends at $tag ([string toupper $corner 0 0]), $path_count a mode, from $odb"
puts $handle "parasitics: $parasitics ($unannotated unannotated drivers)"
puts $handle "depth counts the cells between start and end; wire is the path's wire delay and the routed length of its nets;"
puts $handle "the limiting stage is the largest cell delay with the wire behind it. Full paths in [file tail $detail_path]."

foreach {mode sdc} $sdcs {
    set scene ${mode}_$corner

    # The worst ends of each path group, then the worst of all
    set found {}
    foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count $path_count \
                     -endpoint_path_count 1] {
        lappend found [list [get_property $end slack] [$end pin] [get_property $end startpoint] \
            [clock_name [get_property $end startpoint_clock]] [clock_name [get_property $end endpoint_clock]] \
            [$end check_role]]
    }
    if {[llength $found] == 0} {
        error "no $check path in mode $mode at $tag"
    }
    set found [lrange [lsort -real -index 0 $found] 0 [expr {$path_count - 1}]]

    puts $handle ""
    puts $handle "mode $mode, $check at $tag: worst [format %+.1f [lindex $found 0 0]] ps"
    set rank 0
    foreach item $found {
        lassign $item slack end_pin start_pin start_clock end_clock role
        set start_name [get_full_name $start_pin]
        set end_name [get_full_name $end_pin]
        with_output_to_variable text {report_checks -to $end_pin -path_delay $side -scenes $scene -format full_clock \
            -fields {fanout net input_pin} -digits 3 -no_line_splits}
        puts $detail "# $mode $check [incr rank]\n$text"

        set depth -1
        set wire_delay 0.0
        set wire_length 0.0
        set nets 0
        set limit {0.0 "" "" 0 0.0}
        set last {}
        foreach stage [path_stages $text $start_name] {
            lassign $stage kind pin cell delay extra
            if {$kind eq "cell"} {
                incr depth
                set last [list $delay $pin $cell $extra 0.0]
            } else {
                set wire_delay [expr {$wire_delay + $delay}]
                set wire_length [expr {$wire_length + [routed_length $extra]}]
                incr nets
                if {[llength $last] > 0} {
                    lset last 4 $delay
                    if {[lindex $last 0] + $delay > [lindex $limit 0] + [lindex $limit 4]} {
                        set limit $last
                    }
                    set last {}
                }
            }
        }
        lassign $limit cell_delay limit_pin limit_cell limit_fanout limit_wire
        puts $handle [format "  %d  %+8.1f ps  %-11s %s -> %s  depth %d  wire %.1f ps, %.1f um on %d nets" $rank $slack \
            $role $start_clock $end_clock $depth $wire_delay $wire_length $nets]
        puts $handle "     from $start_name"
        puts $handle "     to   $end_name"
        puts $handle [format "     limiting stage %.1f ps (cell %.1f + wire %.1f) at %s (%s), fan-out %s" \
            [expr {$cell_delay + $limit_wire}] $cell_delay $limit_wire $limit_pin $limit_cell $limit_fanout]
    }
}
close $detail
close $handle
file rename -force $report_path.new $report_path
puts [exec cat $report_path]
