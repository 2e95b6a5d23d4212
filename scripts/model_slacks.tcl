# Port slacks of a block at one corner, from its timing model or flat

set view $::env(MODEL_VIEW)
set top $::env(MODEL_TOP)

# Kit libraries of this corner alone
foreach path $::env(MODEL_LIBS) {
    read_liberty $path
}

# Block as a model under a wrapper, or flat with its parasitics
if {$view eq "model"} {
    read_liberty $::env(MODEL_LIB)

    # The wrapper takes the ports from the netlist's header and ties each
    # to the model's pin of the same name.
    set handle [open $::env(MODEL_NETLIST)]
    set declarations {}
    set ports {}
    while {[gets $handle line] >= 0} {
        if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s*)?(\w+)\s*;} $line -> direction range name]} {
            lappend declarations "  $direction $range$name;"
            lappend ports $name
        } elseif {[llength $ports] && [regexp {^\s*\w} $line]} {
            break
        }
    }
    close $handle
    if {![llength $ports]} {
        error "no port declarations in $::env(MODEL_NETLIST)"
    }
    set connections {}
    foreach port $ports {
        lappend connections ".$port\($port\)"
    }
    set wrapper [file join [file dirname $::env(MODEL_OUT)] ${top}_wrapper.v]
    set handle [open $wrapper w]
    puts $handle "module ${top}_wrapper ([join $ports {, }]);"
    puts $handle [join $declarations \n]
    puts $handle "  $top u_$top ([join $connections {, }]);"
    puts $handle "endmodule"
    close $handle
    read_verilog $wrapper
    link_design ${top}_wrapper
} elseif {$view eq "flat"} {
    read_verilog $::env(MODEL_NETLIST)
    link_design $top
    read_spef $::env(MODEL_SPEF)
} else {
    error "MODEL_VIEW is $view, not model or flat"
}

# Constraints, each of them matching some object
# A boundary line that matched no port would leave that port untimed in
# both views, where the comparison could not see it.
utl::teeStringBegin
read_sdc $::env(MODEL_BOUNDARY)
if {$view eq "flat" && $::env(MODEL_FLAT_SDC) ne ""} {
    read_sdc $::env(MODEL_FLAT_SDC)
}
set messages [utl::teeStringEnd]
set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .*not found.*$} $messages]
if {[llength $unmatched]} {
    error "[llength $unmatched] constraints match nothing, first: [lindex $unmatched 0]"
}

# Worst slack of each kind among the path ends that a query finds
# An input's worst paths could all end at outputs and hide its register
# checks, so a query that finds only the other kind is an error.
proc worst_end {kind args} {
    set ends [find_timing_paths {*}$args -group_path_count 100 -endpoint_path_count 1]
    set worst {}
    foreach end $ends {
        if {[$end is_output_delay] != ($kind eq "output")} {
            continue
        }
        set slack [sta::time_sta_ui [$end slack]]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [$end pin]] [get_full_name [[$end path] pin]]]
        }
    }
    if {![llength $worst] && [llength $ends] >= 100} {
        error "the first 100 paths of '$args' hold no $kind check"
    }
    return $worst
}

proc record {handle check port worst} {
    if {[llength $worst]} {
        puts $handle [format "%s %s %.3f %s" $check $port [lindex $worst 0] [lindex $worst 1]]
    } else {
        puts $handle "$check $port -"
    }
}

# Slack of every port and check
set handle [open $::env(MODEL_OUT) w]
puts $handle "# $view $top"
set inputs [all_inputs -no_clocks]
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[get_property $port direction] eq "input"} {
        record $handle setup $name [worst_end register -from $port -path_delay max]
        record $handle hold $name [worst_end register -from $port -path_delay min]
    } else {
        record $handle max $name [worst_end output -to $port -path_delay max]
        record $handle min $name [worst_end output -to $port -path_delay min]

        # Through paths, keyed by the output
        foreach {check delay} {through_max max through_min min} {
            set worst [worst_end output -from $inputs -to $port -path_delay $delay]
            if {[llength $worst]} {
                puts $handle [format "%s %s %.3f %s" $check $name [lindex $worst 0] [lindex $worst 2]]
            }
        }
    }
}
puts $handle "# end"
close $handle
