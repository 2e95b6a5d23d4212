# Stage 4 of the gather by memory: the farthest lane slice register that the
# read data reaches, its wire, and the worst setup at SS from the read data

source [file join [file dirname [info script]] backend.tcl]
set checkpoint $::env(READ_DATA_CHECKPOINT)
load_checkpoint $checkpoint

# Before the tree the clocks are ideal, as the placement stages time them
if {[string match *place* $checkpoint]} {
    set ::clock_tree_built 0
    set_mode func
    apply_constraints
    add_scenes
    run_hook repair
} else {
    backend_constraints
    session_clock_rules
}
if {[info exists ::env(READ_DATA_SPEF)] && $::env(READ_DATA_SPEF) ne ""} {
    read_spef $::env(READ_DATA_SPEF)
    set parasitics [file tail $::env(READ_DATA_SPEF)]
} elseif {[string match *global_route* $checkpoint]} {
    estimate_parasitics -global_routing
    read_spef [file join $flow_dir 11_memory_clock_leaves.spef]
    set parasitics "global routes"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc timing_pin {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
        error "the timer has no pin $name"
    }
    return $pin
}

# Wire of a net: drawn length once routed, else the half perimeter of its pins
proc net_wire {net} {
    global dbu
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        return [expr {[$wire getLength] / double($dbu)}]
    }
    set box {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] - x y
        if {$box eq ""} {
            set box [list $x $y $x $y]
        } else {
            lassign $box x1 y1 x2 y2
            set box [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
        }
    }
    lassign $box x1 y1 x2 y2
    return [expr {($x2 - $x1 + $y2 - $y1) / double($dbu)}]
}

# Registers that a net reaches through at most three combinational cells,
# each with the wire on the way from the read-data pin
proc reached {net wire depth} {
    set found {}
    set wire [expr {$wire + [net_wire $net]}]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master isSequential]} {
            if {[string match *u_slice* [$inst getName]]} {
                lappend found [list $inst $wire]
            }
        } elseif {$depth > 0} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[reached [$output getNet] $wire [expr {$depth - 1}]]
                }
            }
        }
    }
    return $found
}

set memories {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $memory_master} {
        lappend memories $inst
    }
}
if {[llength $memories] == 0} {
    error "no memory in $checkpoint"
}

set report [file join $reports ${checkpoint}_read_data.rpt]
set handle [open $report w]
puts $handle "Stage 4 by memory, $checkpoint, $parasitics; distance is Manhattan from the read-data pin to a slice register"
puts $handle [format "%-28s %9s %9s %10s  %s" memory distance wire setup_ss "farthest register"]
set longest 0.0
foreach memory [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $memories] {
    set worst {0.0 0.0 ""}
    set pins {}
    foreach iterm [$memory getITerms] {
        if {![string match rd_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
            continue
        }
        lappend pins [timing_pin $iterm]
        lassign [$iterm getAvgXY] - pin_x pin_y
        foreach item [reached [$iterm getNet] 0.0 3] {
            lassign $item inst wire
            set box [$inst getBBox]
            set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($dbu)}]
            if {$distance > [lindex $worst 0]} {
                set worst [list $distance $wire [$inst getName]]
            }
        }
    }
    if {[llength $pins] == 0} {
        error "memory [$memory getName] has no connected read-data pin"
    }
    set paths [find_timing_paths -from $pins -path_delay max -scenes slow -group_path_count 1 -sort_by_slack]
    set slack none
    foreach path $paths {
        set value [expr {1e12 * [$path slack]}]
        if {$slack eq "none" || $value < $slack} {
            set slack $value
        }
    }
    if {$slack ne "none"} {
        set slack [format %.1f $slack]
    }
    lassign $worst distance wire name
    set longest [expr {max($longest, $distance)}]
    if {$name eq ""} {
        puts $handle [format "%-28s %9s %9s %10s  %s" [string map {\\ {}} [$memory getName]] - - $slack "no slice register"]
        continue
    }
    puts $handle [format "%-28s %9.1f %9.1f %10s  %s" [string map {\\ {}} [$memory getName]] $distance $wire $slack \
        [string map {\\ {}} $name]]
}

# The exponent registers' own ends
set exponent_pins {}
foreach inst [$block getInsts] {
    if {[regexp -- $exponent_register_pattern [plain_name $inst]]} {
        lappend exponent_pins [timing_pin [$inst findITerm D]]
    }
}
if {[llength $exponent_pins] == 0} {
    error "no exponent register matches $exponent_register_pattern"
}
set end [lindex [find_timing_paths -to $exponent_pins -path_delay max -scenes slow -group_path_count 1 -sort_by_slack] 0]
if {$end eq ""} {
    error "no timed path ends at an exponent register"
}
puts $handle [format "exponent registers: %d, worst setup at SS %.1f ps at %s" [llength $exponent_pins] \
    [expr {1e12 * [$end slack]}] [get_full_name [[$end path] pin]]]
puts $handle [format "longest stage-4 reach %.1f um" $longest]
close $handle
puts [exec cat $report]
