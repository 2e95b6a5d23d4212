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

# Paths as {slack scene class endpoint line}, the tightest first. A search
# frees the path ends of the one before, so each is read at once.
proc scene_paths {args} {
    global scenes
    set found {}
    foreach scene $scenes {
        foreach path_end [find_timing_paths {*}$args -path_delay min -scenes $scene] {
            lappend found [list [get_property $path_end slack] $scene [path_class $path_end] \
                [get_full_name [get_property $path_end endpoint]] [path_line $path_end]]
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
    if {[llength $paths] == 0} {
        set class unclassified
        set scene none
        set detail "no constrained hold path through [expr {$output eq {} ? {the buffer} : [get_full_name $output]}]"
    } else {
        lassign [lindex $paths 0] slack scene class endpoint line
        set detail "$line $scene"
    }
    dict incr by_scene "$class $scene"
    set new [expr {![dict exists $earlier $name]}]
    lassign [dict get $tally $class] count total_area new_count new_area
    dict set tally $class [list [incr count] [expr {$total_area + $area}] \
        [expr {$new_count + $new}] [expr {$new_area + ($new ? $area : 0.0)}]]
    lappend listing [format "%-12s %-14s %-22s %s" $name $class [$master getName] $detail]
}

# Endpoints that miss the repair's margin
set endpoint_tally {}
foreach {class label} $classes {
    dict set endpoint_tally $class [list 0 0.0 ""]
}
set by_endpoint {}
foreach found [scene_paths -slack_max $endpoint_margin -group_path_count 100000 -endpoint_path_count 1] {
    if {![dict exists $by_endpoint [lindex $found 3]]} {
        dict set by_endpoint [lindex $found 3] $found
    }
}
set endpoint_scenes {}
dict for {endpoint found} $by_endpoint {
    lassign $found slack scene class endpoint line
    dict incr endpoint_scenes "$class $scene"
    lassign [dict get $endpoint_tally $class] count worst example
    if {$count == 0 || $slack < $worst} {
        set worst $slack
        set example "$line $scene"
    }
    dict set endpoint_tally $class [list [incr count] $worst $example]
}

# Report
set handle [open $report_path w]
puts $handle "Hold by path class at $checkpoint, parasitics: $parasitics"
puts $handle ""
puts $handle [format "%-40s %8s %10s %10s %12s" "hold buffers" count "area um2" "new here" "new um2"]
set sums {0 0.0 0 0.0}
foreach {class label} $classes {
    lassign [dict get $tally $class] count area new_count new_area
    puts $handle [format "%-40s %8d %10.2f %10d %12.2f" $label $count $area $new_count $new_area]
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
    incr endpoint_total $count
}
puts $handle [format "%-40s %8d" total $endpoint_total]
puts $handle ""

# Scene of the tightest path, for the buffers and for the ends under the
# margin
puts $handle [format "%-40s %-8s %s" "by scene of the tightest path" kind [join [lmap scene $scenes {format %10s $scene}] " "]]
foreach {class label} $classes {
    foreach {kind counts} [list buffers $by_scene ends $endpoint_scenes] {
        set row [lmap scene $scenes {expr {[dict exists $counts "$class $scene"] ? [dict get $counts "$class $scene"] : 0}}]
        if {[tcl::mathop::+ {*}$row] > 0} {
            puts $handle [format "%-40s %-8s %s" $label $kind [join [lmap count $row {format %10d $count}] " "]]
        }
    }
}
puts $handle ""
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
puts [exec head -n 24 $report_path]
