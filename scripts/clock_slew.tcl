# Clock slew on the final layout against the clock-path limit of one mode's constraints

source [file join [file dirname [info script]] clock_network.tcl]

# Exit 1 is a pin over its limit, exit 2 a check that could not run
proc refuse {message} {
    puts "ERROR: $message"
    exit 2
}

foreach name {CLOCK_CORNER CLOCK_MODE CLOCK_DEF CLOCK_SDC CLOCK_SPEF CLOCK_REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        refuse "$name is not set"
    }
}
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set sdc $::env(CLOCK_SDC)
set spef $::env(CLOCK_SPEF)
if {[catch {read_layout $corner $::env(CLOCK_DEF) $sdc $spef} message]} {
    refuse $message
}

# Limits as the timer took them from the constraints
set written [file join [file dirname $::env(CLOCK_REPORT)] ${mode}_${corner}_written.sdc]
if {[catch {clock_slew_limits $written} limits]} {
    refuse $limits
}
if {[dict size $limits] == 0} {
    refuse "$sdc sets no clock slew limit (set_max_transition -clock_path)"
}

# Parasitics of every net in the network
set annotation [file join [file dirname $::env(CLOCK_REPORT)] ${mode}_${corner}_annotation.rpt]
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set text [read $handle]
close $handle
if {![regexp {Found \d+ unannotated drivers} $text] || ![regexp {Found \d+ partially unannotated drivers} $text]} {
    refuse "no annotation counts in $annotation"
}
set unannotated {}
foreach {- pin} [regexp -all -inline -line {^ (\S+)$} $text] {
    dict set unannotated $pin 1
}

set report [open $::env(CLOCK_REPORT) w]
puts $report "clock slew, mode $mode, corner $corner, limits from $sdc, parasitics from $spef"
set over {}
set over_pins {}
set total 0
set worst_ratio -1.0
set worst ""
foreach clock [get_clocks *] {
    set name [get_name $clock]
    foreach edge {rise fall} {
        if {![dict exists $limits $name $edge]} {
            refuse "$sdc sets no $edge slew limit on the clock path of $name"
        }
    }
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
        refuse "clock $name has [llength $sources] sources; the walk starts from one port"
    }
    if {[catch {network_pins [get_full_name [lindex $sources 0]]} network]} {
        refuse $network
    }

    set counts {}
    set role_worst {}
    set clock_worst ""
    set clock_worst_slew -1.0
    foreach item $network {
        lassign $item pin master role
        dict incr counts $role
        if {($role eq "port" || [string match "* output" $role]) && [dict exists $unannotated $pin]} {
            refuse "the net driven by $pin has no parasitics in $spef"
        }
        foreach edge {rise fall} slew [item_slews $item] {
            set limit [dict get $limits $name $edge]
            if {$slew > $limit} {
                dict set over_pins $pin 1
                lappend over [format "%-5s %6.1f ps  limit %5.1f  %-4s  %-15s %-22s %s" \
                    $name $slew $limit $edge $role $master $pin]
            }
            if {![dict exists $role_worst $role] || $slew > [lindex [dict get $role_worst $role] 0]} {
                dict set role_worst $role [list $slew $pin]
            }
            if {$slew > $clock_worst_slew} {
                set clock_worst_slew $slew
                set clock_worst [list $pin $role $edge $limit]
            }
            if {$slew / $limit > $worst_ratio} {
                set worst_ratio [expr {$slew / $limit}]
                set worst [list $name $pin $slew $limit]
            }
        }
        incr total
    }
    if {![dict exists $counts "register clock"] && ![dict exists $counts "memory clock"]} {
        refuse "clock $name reaches no register or memory clock pin"
    }

    lassign $clock_worst pin role edge limit
    puts $report [format "clock %-5s limit %5.1f ps: %6d pins, worst %5.1f ps (%s) at %s, %s" \
        $name $limit [llength $network] $clock_worst_slew $edge $pin $role]
    foreach role [lsort [dict keys $counts]] {
        lassign [dict get $role_worst $role] slew pin
        puts $report [format "    %-15s %6d  worst %5.1f ps at %s" $role [dict get $counts $role] $slew $pin]
    }
}

if {[llength $over] > 0} {
    puts $report "pins over the limit:"
    foreach line $over {
        puts $report "    $line"
    }
}
lassign $worst name pin slew limit
if {[llength $over] > 0} {
    set verdict [format "FAIL: %d clock network pins over the limit in %s at %s, worst %.1f ps at %s (limit %.1f ps)" \
        [dict size $over_pins] $mode $corner $slew $pin $limit]
} else {
    set verdict [format "PASS: %d clock network pins within the limit in %s at %s, worst %.1f ps at %s (limit %.1f ps)" \
        $total $mode $corner $slew $pin $limit]
}
puts $report $verdict
close $report
puts [exec cat $::env(CLOCK_REPORT)]
exit [expr {[llength $over] > 0 ? 1 : 0}]
