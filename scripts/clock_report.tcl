# Insertion delay, skew and slew of each clock tree at one corner

source [file join [file dirname [info script]] clock_network.tcl]

set corner $::env(CLOCK_CORNER)
set report_path $::env(CLOCK_REPORT)
set spef ""
if {[info exists ::env(CLOCK_SPEF)]} {
    set spef $::env(CLOCK_SPEF)
}
read_layout $corner $::env(CLOCK_DEF) $::env(CLOCK_SDC) $spef

proc summary {pins} {
    set values [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

set handle [open $report_path w]
puts $handle "corner $corner"
set worst_slew 0.0
set worst_pin ""
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set registers {}
    # The timer lists the aclk domain's registers under clk too, ignoring the
    # test clock multiplexer's constant select, so each pin's own clocks decide
    foreach pin [all_registers -clock $clock -clock_pins] {
        set clocks [lmap item [get_property $pin clocks] {get_full_name $item}]
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $memory_master && $name in $clocks} {
            lappend registers $pin
        }
    }
    lassign [summary $registers] earliest mean latest
    puts $handle [format "clock %-5s registers %5d  latency min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps" \
        $name [llength $registers] $earliest $mean $latest [expr {$latest - $earliest}]]

    set network [network_pins $name]
    set memories {}
    foreach item $network {
        lassign $item pin master role
        if {$role eq "memory clock"} {
            lappend memories [get_pins $pin]
        }
    }
    if {[llength $memories] > 0} {
        lassign [summary $memories] memory_earliest memory_mean memory_latest
        puts $handle [format "clock %-5s memories  %5d  latency min %6.1f mean %6.1f max %6.1f ps  lead %5.1f ps" \
            $name [llength $memories] $memory_earliest $memory_mean $memory_latest [expr {$mean - $memory_mean}]]
    }

    foreach item $network {
        set slew [tcl::mathfunc::max {*}[item_slews $item]]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin [lindex $item 0]
        }
    }
}
puts $handle [format "clock slew max %.1f ps at %s" $worst_slew $worst_pin]
close $handle
report_clock_skew -digits 1 >> $report_path
puts [exec cat $report_path]
