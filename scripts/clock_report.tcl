# Insertion delay, skew and slew of each clock tree at one corner

set flow_scripts [file join [file dirname [info script]] .. flow]
source [file join $flow_scripts settings.tcl]

set corner $::env(CLOCK_CORNER)
set report_path $::env(CLOCK_REPORT)
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set corner_tags {slow _SS_ fast _FF_ typical _TT_}
if {![dict exists $corner_tags $corner]} {
    error "unknown corner $corner; give slow, fast or typical"
}

# One corner a session, without derates, as the tree is built
read_lef [file join $platform_dir lef $tech_lef]
foreach vt $cell_vts {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $platform_dir lef $memory_master.lef]
foreach lib $liberty_slow {
    read_liberty [file join $platform_dir lib NLDM [string map [list _SS_ [dict get $corner_tags $corner]] $lib]]
}
read_def $::env(CLOCK_DEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source [file join $platform_dir setRC.tcl]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

proc summary {pins} {
    set values [lsort -real [lmap pin $pins {get_property $pin arrival_max_rise}]]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# Every pin that the clock passes, through buffers, inverters and gates, with
# the master of its cell
proc network_pins {port} {
    set block [ord::get_db_block]
    set pins {}
    set frontier [list [[$block findBTerm $port] getNet]]
    set seen {}
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            if {[dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" [[$inst getMaster] getName]]
                if {[regexp {^(BUF|INV|CKINV|ICG)} [[$inst getMaster] getName]]} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return $pins
}

set handle [open $report_path w]
puts $handle "corner $corner"
set worst_slew 0.0
set worst_pin ""
foreach clock [get_clocks *] {
    set name [get_name $clock]
    set registers {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $memory_master} {
            lappend registers $pin
        }
    }
    lassign [summary $registers] earliest mean latest
    puts $handle [format "clock %-5s registers %5d  latency min %6.1f mean %6.1f max %6.1f ps  skew %5.1f ps" \
        $name [llength $registers] $earliest $mean $latest [expr {$latest - $earliest}]]

    set network [network_pins $name]
    set memories {}
    foreach item $network {
        lassign $item pin master
        if {$master eq $memory_master} {
            lappend memories [get_pins $pin]
        }
    }
    if {[llength $memories] > 0} {
        lassign [summary $memories] memory_earliest memory_mean memory_latest
        puts $handle [format "clock %-5s memories  %5d  latency min %6.1f mean %6.1f max %6.1f ps  lead %5.1f ps" \
            $name [llength $memories] $memory_earliest $memory_mean $memory_latest [expr {$mean - $memory_mean}]]
    }

    foreach item $network {
        set pin [lindex $item 0]
        set slew [get_property [get_pins $pin] slew_max_rise]
        set slew [expr {max($slew, [get_property [get_pins $pin] slew_max_fall])}]
        if {$slew > $worst_slew} {
            set worst_slew $slew
            set worst_pin $pin
        }
    }
}
puts $handle [format "clock slew max %.1f ps at %s" $worst_slew $worst_pin]
close $handle
report_clock_skew -digits 1 >> $report_path
puts [exec cat $report_path]
