# Hold buffers and hold-failing endpoints of one checkpoint, by path class

source [file join [file dirname [info script]] .. flow backend.tcl]

set checkpoint $::env(HOLD_CHECKPOINT)
set report_path $::env(HOLD_REPORT)
set endpoint_margin 10.0
if {[info exists ::env(HOLD_MARGIN)]} {
    set endpoint_margin $::env(HOLD_MARGIN)
    if {![string is double -strict $endpoint_margin]} {
        error "HOLD_MARGIN '$endpoint_margin' is not a number of ps"
    }
}
set classes {
    scan_link       "scan shift link (QN or scan_in to SI)"
    crossing        "clk-aclk crossing"
    to_memory       "flop to memory input"
    from_memory     "memory output to flop"
    port            "other port path"
    functional      "other functional"
    unclassified    "unclassified"
}

# Buffers of an earlier checkpoint and their classes, to tell where each
# was inserted
set earlier {}
if {[info exists ::env(HOLD_EARLIER)] && $::env(HOLD_EARLIER) ne ""} {
    set handle [open $::env(HOLD_EARLIER)]
    set text [string trim [read $handle]]
    close $handle
    foreach line [expr {$text eq "" ? {} : [split $text "\n"]}] {
        if {![regexp {^(\S+) (\S+)$} $line -> name class] || ![dict exists $classes $class]} {
            error "unparsed line in $::env(HOLD_EARLIER): '$line'"
        }
        dict set earlier $name $class
    }
}

set checkpoint_file [file join $flow_dir $checkpoint.odb]
if {![file readable $checkpoint_file]} {
    error "no checkpoint $checkpoint_file"
}
load_checkpoint $checkpoint
backend_constraints

# Routed checkpoints come with their own extraction
set spef [file join $flow_dir $checkpoint.spef]
if {[file readable $spef]} {
    read_spef $spef
    set parasitics "extracted ($checkpoint.spef)"
} else {
    session_clock_rules
    estimate_parasitics -placement
    memory_clock_parasitics [file join $reports ${checkpoint}_hold_classes_leaves.spef]
    set parasitics "placement estimate"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc pin_is_port {pin} {
    return [expr {[get_property $pin is_port] ? 1 : 0}]
}

proc pin_on_memory {pin} {
    global memory_master
    if {[pin_is_port $pin]} {
        return 0
    }
    return [expr {[get_property [get_cells -of_objects $pin] ref_name] eq $memory_master}]
}

proc clock_name {clock} {
    if {$clock eq "" || $clock eq "NULL"} {
        return ""
    }
    return [get_full_name $clock]
}

# Class of a hold path from its two ends
proc path_class {path_end} {
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set start_clock [clock_name [get_property $path_end startpoint_clock]]
    set end_clock [clock_name [get_property $path_end endpoint_clock]]
    if {![pin_is_port $end] && [get_property $end lib_pin_name] eq "SI"} {
        return scan_link
    }
    if {$start_clock ne "" && $end_clock ne "" && $start_clock ne $end_clock
            && ![pin_is_port $start] && ![pin_is_port $end]} {
        return crossing
    }
    if {[pin_on_memory $end]} {
        return to_memory
    }
    if {[pin_on_memory $start]} {
        return from_memory
    }
    if {[pin_is_port $start] || [pin_is_port $end]} {
        return port
    }
    if {$start_clock ne "" && $start_clock eq $end_clock} {
        return functional
    }
    return unclassified
}

# Paths are searched one scene at a time, so that each keeps its scene. A
# margin meant for one corner also binds at the others.
set scenes [lmap scene [sta::scenes] {$scene name}]
if {[llength $scenes] == 0} {
    error "no timing scene in the session"
}
set scene_modes {}
foreach scene $scenes {
    dict set scene_modes $scene [sta::scene_mode_name [sta::find_scene $scene]]
}

# Crossings by mode and direction
set clock_names [lmap clock [all_clocks] {get_full_name $clock}]
set crossing_groups {}
foreach mode [lsort -unique [dict values $scene_modes]] {
    foreach from $clock_names {
        foreach to $clock_names {
            if {$from ne $to} {
                lappend crossing_groups "$mode, $from to $to"
            }
        }
    }
}

proc crossing_group {scene path_end} {
    global scene_modes
    set from [clock_name [get_property $path_end startpoint_clock]]
    set to [clock_name [get_property $path_end endpoint_clock]]
    return "[dict get $scene_modes $scene], $from to $to"
}

# Paths as {slack scene class endpoint line group}, the tightest first,
# with the crossing group empty for other classes. A search frees the path
# ends of the one before, so each is read at once.
proc scene_paths {args} {
    global scenes
    set found {}
    foreach scene $scenes {
        foreach path_end [find_timing_paths {*}$args -path_delay min -scenes $scene] {
            set class [path_class $path_end]
            lappend found [list [get_property $path_end slack] $scene $class \
                [get_full_name [get_property $path_end endpoint]] [path_line $path_end] \
                [expr {$class eq "crossing" ? [crossing_group $scene $path_end] : ""}]]
        }
    }
    return [lsort -real -index 0 $found]
}

proc path_line {path_end} {
    return [format "%-58s %-58s %8.1f" [get_full_name [get_property $path_end startpoint]] \
        [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
}

# Hold buffers
# The repair names its buffers hold<n>. Each is classed by the tightest
# hold path through its output, over every scene.
set buffers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [$master getName]]} {
        lappend buffers $inst
    }
}

set tally {}
foreach {class label} $classes {
    dict set tally $class [list 0 0.0 0 0.0]
}
foreach group $crossing_groups {
    dict set group_tally $group [list 0 0.0 0 0.0]
}
set listing {}
set by_scene {}
foreach inst $buffers {
    set name [$inst getName]
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output [get_pins $name/[[$iterm getMTerm] getName]]
        }
    }
    set paths {}
    if {$output ne ""} {
        set paths [scene_paths -through $output -group_path_count 1 -endpoint_path_count 1]
    }
    set group ""
    if {[llength $paths] == 0} {
        set class unclassified
        set scene none
        set detail "no constrained hold path through [expr {$output eq {} ? {the buffer} : [get_full_name $output]}]"
    } else {
        lassign [lindex $paths 0] slack scene class endpoint line group
        set detail "$line $scene"
    }
    dict incr by_scene "$class $scene"
    set new [expr {![dict exists $earlier $name]}]
    lassign [dict get $tally $class] count total_area new_count new_area
    dict set tally $class [list [incr count] [expr {$total_area + $area}] \
        [expr {$new_count + $new}] [expr {$new_area + ($new ? $area : 0.0)}]]
    if {$group ne ""} {
        lassign [dict get $group_tally $group] count total_area new_count new_area
        dict set group_tally $group [list [incr count] [expr {$total_area + $area}] \
            [expr {$new_count + $new}] [expr {$new_area + ($new ? $area : 0.0)}]]
    }
    lappend listing [format "%-12s %-14s %-22s %s" $name $class [$master getName] $detail]
}

# Endpoints that miss the repair's margin
set endpoint_tally {}
foreach {class label} $classes {
    dict set endpoint_tally $class [list 0 0.0 ""]
}
foreach group $crossing_groups {
    dict set endpoint_group_tally $group [list 0 0.0 ""]
}
set by_endpoint {}
set scene_ends {}
foreach found [scene_paths -slack_max $endpoint_margin -group_path_count 100000 -endpoint_path_count 1] {
    if {![dict exists $by_endpoint [lindex $found 3]]} {
        dict set by_endpoint [lindex $found 3] $found
    }
    dict incr scene_ends "[lindex $found 2] [lindex $found 1]"
}
set endpoint_scenes {}
dict for {endpoint found} $by_endpoint {
    lassign $found slack scene class endpoint line group
    dict incr endpoint_scenes "$class $scene"
    set keys [list endpoint_tally $class]
    if {$group ne ""} {
        lappend keys endpoint_group_tally $group
    }
    foreach {table key} $keys {
        lassign [dict get [set $table] $key] count worst example
        if {$count == 0 || $slack < $worst} {
            set worst $slack
            set example "$line $scene"
        }
        dict set $table $key [list [incr count] $worst $example]
    }
}

# Worst crossing ends at FF
# Each scene is searched in its own mode, which has clocks of its own. The
# parts of the hold requirement come from the timer's full report of each
# path. Their derated share is found by timing the paths again with the
# derates unset, so that pass comes last.
set fast_scenes [lsearch -all -inline $scenes *fast]
set worst_count 20
set residual_limit 0.5

proc report_parts {scene start end} {
    close [file tempfile text_path]
    report_checks -path_delay min -scenes $scene -from $start -to $end -format full_clock_expanded -digits 3 > $text_path
    set handle [open $text_path]
    set text [read $handle]
    close $handle
    file delete $text_path

    set start_name [get_full_name $start]
    set section 0
    set previous ""
    set parts {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+clock \S+ \((rise|fall) edge\)} $line -> time]} {
            incr section
            dict set parts [lindex {none launch_edge capture_edge} $section] $time
        } elseif {[regexp {^\s*-?[0-9.]+\s+(-?[0-9.]+)\s+[\^v] (\S+)} $line -> time pin]} {
            if {$section == 1 && $pin eq $start_name && $previous ne ""} {
                dict set parts launch_clock $previous
            } elseif {$section == 2} {
                dict set parts capture_clock $time
            }
            set previous $time
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+-?[0-9.]+\s+(inter-clock|clock) uncertainty$} $line -> delay]} {
            dict set parts uncertainty $delay
        }
    }
    foreach key {launch_edge capture_edge launch_clock capture_clock uncertainty} {
        if {![dict exists $parts $key]} {
            error "no [string map {_ { }} $key] in the timer's report from $start_name to [get_full_name $end] in $scene"
        }
    }
    dict set parts launch [expr {[dict get $parts launch_clock] - [dict get $parts launch_edge]}]
    dict set parts capture [expr {[dict get $parts capture_clock] - [dict get $parts capture_edge]}]
    return $parts
}

set original_mode [sta::cmd_mode_name]
set worst_rows {}
foreach scene $fast_scenes {
    set_mode [dict get $scene_modes $scene]
    set candidates {}
    foreach from [all_clocks] {
        foreach to [all_clocks] {
            if {$from eq $to} {
                continue
            }
            foreach path_end [find_timing_paths -path_delay min -scenes $scene -from $from -to $to \
                    -group_path_count [expr {10 * $worst_count}] -endpoint_path_count 1] {
                if {[path_class $path_end] eq "crossing"} {
                    set slack [get_property $path_end slack]
                    lappend candidates [list $slack [dict create slack $slack \
                        start [get_property $path_end startpoint] end [get_property $path_end endpoint] \
                        direction "[get_full_name $from] to [get_full_name $to]" \
                        hold [expr {1e12 * [$path_end margin]}] crpr [expr {1e12 * [$path_end check_crpr]}] \
                        arrival [expr {1e12 * [$path_end data_arrival_time]}]]]
                }
            }
        }
    }
    set rows {}
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$worst_count - 1}]] {
        set row [lindex $candidate 1]
        lappend rows [dict merge $row [report_parts $scene [dict get $row start] [dict get $row end]]]
    }
    dict set worst_rows $scene $rows
}

foreach scene $fast_scenes {
    set_mode [dict get $scene_modes $scene]
    unset_timing_derate
    set rows {}
    foreach row [dict get $worst_rows $scene] {
        set nominal [report_parts $scene [dict get $row start] [dict get $row end]]
        dict set row launch_derate [expr {[dict get $row launch] - [dict get $nominal launch]}]
        dict set row capture_derate [expr {[dict get $row capture] - [dict get $nominal capture]}]
        lappend rows $row
    }
    dict set worst_rows $scene $rows
}
set_mode $original_mode

# Report
set handle [open $report_path w]
puts $handle "Hold by path class at $checkpoint, parasitics: $parasitics"
puts $handle ""
puts $handle [format "%-40s %8s %10s %10s %12s" "hold buffers" count "area um2" "new here" "new um2"]
set sums {0 0.0 0 0.0}
foreach {class label} $classes {
    lassign [dict get $tally $class] count area new_count new_area
    puts $handle [format "%-40s %8d %10.2f %10d %12.2f" $label $count $area $new_count $new_area]
    if {$class eq "crossing"} {
        foreach group $crossing_groups {
            puts $handle [format "  %-38s %8d %10.2f %10d %12.2f" $group {*}[dict get $group_tally $group]]
        }
    }
    set sums [list [expr {[lindex $sums 0] + $count}] [expr {[lindex $sums 1] + $area}] \
        [expr {[lindex $sums 2] + $new_count}] [expr {[lindex $sums 3] + $new_area}]]
}
puts $handle [format "%-40s %8d %10.2f %10d %12.2f" total {*}$sums]
set gone 0
dict for {name class} $earlier {
    if {[$block findInst $name] eq "NULL"} {
        incr gone
    }
}
if {[dict size $earlier] > 0} {
    puts $handle "of [dict size $earlier] buffers at the earlier checkpoint, $gone are gone"
}
puts $handle ""
puts $handle [format "%-40s %8s %10s  %s" "endpoints under $endpoint_margin ps" count "worst ps" "worst path"]
set endpoint_total 0
foreach {class label} $classes {
    lassign [dict get $endpoint_tally $class] count worst example
    puts $handle [format "%-40s %8d %10.1f  %s" $label $count $worst $example]
    if {$class eq "crossing"} {
        foreach group $crossing_groups {
            puts $handle [format "  %-38s %8d %10.1f  %s" $group {*}[dict get $endpoint_group_tally $group]]
        }
    }
    incr endpoint_total $count
}
puts $handle [format "%-40s %8d" total $endpoint_total]
puts $handle ""

# Scene of the tightest path, for the buffers and for the ends under the
# margin, and the ends under the margin in each scene on its own
puts $handle [format "%-40s %-8s %s" "by scene of the tightest path" kind [join [lmap scene $scenes {format %10s $scene}] " "]]
foreach {class label} $classes {
    foreach {kind counts} [list buffers $by_scene ends $endpoint_scenes alone $scene_ends] {
        set row [lmap scene $scenes {expr {[dict exists $counts "$class $scene"] ? [dict get $counts "$class $scene"] : 0}}]
        if {[tcl::mathop::+ {*}$row] > 0} {
            puts $handle [format "%-40s %-8s %s" $label $kind [join [lmap count $row {format %10d $count}] " "]]
        }
    }
}
puts $handle ""

# Parts of the hold requirement on the worst crossing ends
set misfits {}
foreach scene $fast_scenes {
    puts $handle "worst crossing ends in $scene ([dict get $scene_modes $scene] mode), ps:\
        slack = edges + launch + data - capture - uncertainty - hold + CRPR"
    puts $handle "latencies as timed, with their derated share in the derate columns (timed less timed without derates)"
    puts $handle [format "%-58s %-58s %-12s %8s %7s %8s %8s %8s %8s %6s %6s %7s %6s %8s" startpoint endpoint direction \
        slack uncert launch capture "derate l" "derate c" CRPR hold data edges residual]
    foreach row [dict get $worst_rows $scene] {
        dict with row {
            set data [expr {$arrival - $launch_clock}]
            set edges [expr {$launch_edge - $capture_edge}]
            set residual [expr {$slack - ($edges + $launch + $data - $capture - $uncertainty - $hold + $crpr)}]
            puts $handle [format "%-58s %-58s %-12s %8.1f %7.1f %8.1f %8.1f %8.1f %8.1f %6.1f %6.1f %7.1f %6.1f %8.3f" \
                [get_full_name $start] [get_full_name $end] $direction $slack $uncertainty $launch $capture \
                $launch_derate $capture_derate $crpr $hold $data $edges $residual]
            if {abs($residual) > $residual_limit} {
                lappend misfits "[get_full_name $end] in $scene ([format %.2f $residual] ps)"
            }
        }
    }
    if {[llength [dict get $worst_rows $scene]] == 0} {
        puts $handle "no crossing path"
    }
    puts $handle ""
}

puts $handle "buffer       class          master                 startpoint / endpoint / slack ps"
foreach line $listing {
    puts $handle $line
}
close $handle

# Names and classes for the next checkpoint's report
set handle [open [file rootname $report_path].list w]
foreach line $listing {
    puts $handle [lrange $line 0 1]
}
close $handle

if {[lindex $sums 0] != [llength $buffers]} {
    error "counted [lindex $sums 0] of [llength $buffers] hold buffers"
}
if {[llength $misfits] > 0} {
    error "parts of the hold requirement miss the slack by over $residual_limit ps at [join $misfits {, }]"
}
puts [exec head -n 32 $report_path]
