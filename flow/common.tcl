# Libraries, checkpoints and timing set-up shared by the stages

source [file join [file dirname [info script]] settings.tcl]

set flow_dir $::env(FLOW_DIR)
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set_thread_count $::env(FLOW_THREADS)

# Physical and timing views
read_lef [file join $platform_dir lef $tech_lef]
foreach vt $cell_vts {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $platform_dir lef $memory_master.lef]
foreach lib $liberty_slow {
    read_liberty [file join $platform_dir lib NLDM $lib]
}

proc read_cell_list {path} {
    if {![file readable $path]} {
        error "cell list $path is missing; build the approved cell list first"
    }
    set handle [open $path]
    set cells [split [string trim [read $handle]] "\n"]
    close $handle
    return $cells
}

# Instance names without the escapes of the netlist, for pattern matching
proc plain_name {inst} {
    return [string map {\\ {}} [$inst getName]]
}

# Scan twin of a plain flop: the scan flop of the same edge, drive and Vt.
# The kit's scan flops have only QN, which matches the plain flops' QN.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $master_name -> edge drive suffix]} {
        return SDF${edge}x${drive}_$suffix
    }
    return ""
}

proc is_flop {master_name} {
    return [regexp {^(DFF|DHL|DLL)} $master_name]
}

# Reset synchronizer stages stay plain flops
proc is_scan_kept {inst} {
    global scan_keep_patterns
    foreach pattern $scan_keep_patterns {
        if {[string match $pattern [plain_name $inst]]} {
            return 1
        }
    }
    return 0
}

proc load_checkpoint {name} {
    global flow_dir
    read_db [file join $flow_dir $name.odb]
}

proc save_checkpoint {name} {
    global flow_dir
    write_db [file join $flow_dir $name.odb]
}

proc apply_constraints {} {
    global platform_dir derate_early derate_late m8_resistance m9_resistance
    global routing_layer_min routing_layer_max clock_layer_min
    read_sdc $::env(FLOW_SDC)

    # The flow times scan_en as an ordinary input, so that repair buffers the
    # scan enable and sees the shift paths. test_mode stays at 0, which keeps
    # the scan outputs out of the functional budget.
    unset_case_analysis [get_ports scan_en]

    set_timing_derate -early $derate_early
    set_timing_derate -late $derate_late

    source [file join $platform_dir setRC.tcl]
    set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 1e-10
    set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 1e-10

    set_dont_use [read_cell_list $::env(FLOW_DONT_USE)]
    set_routing_layers -signal $routing_layer_min-$routing_layer_max \
        -clock $clock_layer_min-$routing_layer_max
}

# Placed instances by class, written as name and count lines
proc report_instance_classes {path} {
    set classes {macros 0 taps 0 clock_gates 0 flops 0 hold_buffers 0 buffers 0 logic 0}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock]} {
            dict incr classes macros
        } elseif {[string match TAPCELL* $name]} {
            dict incr classes taps
        } elseif {[string match ICG* $name]} {
            dict incr classes clock_gates
        } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $name]} {
            dict incr classes flops
        } elseif {[regexp {^(BUF|HB)} $name] && [string match hold* [$inst getName]]} {
            dict incr classes hold_buffers
        } elseif {[regexp {^(BUF|HB)} $name]} {
            dict incr classes buffers
        } else {
            dict incr classes logic
        }
    }
    set total 0
    set handle [open $path w]
    dict for {class count} $classes {
        puts $handle [format "%-13s %6d" $class $count]
        incr total $count
    }
    puts $handle [format "%-13s %6d" total $total]
    close $handle
    puts [exec cat $path]
}

# Buffer tree behind a port: buffers, depth and the largest fanout of a net
proc report_port_tree {port path} {
    set block [ord::get_db_block]
    set frontier [list [list [[$block findBTerm $port] getNet] 0]]
    set buffers 0
    set depth 0
    set widest 0
    set sinks 0
    while {[llength $frontier] > 0} {
        set next {}
        foreach item $frontier {
            lassign $item net level
            set depth [expr {max($depth, $level)}]
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    continue
                }
                incr loads
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
                    incr buffers
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [list [$output getNet] [expr {$level + 1}]]
                        }
                    }
                } else {
                    incr sinks
                }
            }
            set widest [expr {max($widest, $loads)}]
        }
        set frontier $next
    }
    set handle [open $path w]
    puts $handle "port $port sinks $sinks buffers $buffers depth $depth largest_fanout $widest"
    close $handle
    puts [exec cat $path]
}

# Every endpoint constrained, and no constraint that matched nothing in
# this stage's log
proc check_constraints {path} {
    check_setup -verbose -unconstrained_endpoints > $path
    set handle [open $path]
    set report [read $handle]
    close $handle
    if {[regexp -line {^Warning: There (is|are) (\d+) unconstrained endpoints?} $report -> - count]} {
        error "$count unconstrained endpoints, listed in $path"
    }
    if {![info exists ::env(FLOW_LOG)] || ![file readable $::env(FLOW_LOG)]} {
        error "the stage log is not readable, so unmatched constraints cannot be checked"
    }
    set handle [open $::env(FLOW_LOG)]
    set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\] .*(?:not found|does nothing).*$} [read $handle]]
    close $handle
    if {[llength $unmatched] > 0} {
        error "constraints that match nothing:\n[join $unmatched \n]"
    }
}

# Every supply pin on its net, and both nets one connected grid
proc check_supplies {} {
    set floating 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                incr floating
                puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {$floating > 0} {
        error "$floating supply pins are unconnected"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
}

# Memories inside the die, on the manufacturing grid, fixed and apart
proc check_macros {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set boxes {}
    set faults {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
            [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults "$name leaves the die"
        }
        if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {![$inst isFixed]} {
            lappend faults "$name is not fixed"
        }
        foreach other $boxes {
            lassign $other other_name x1 y1 x2 y2
            if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
                lappend faults "$name overlaps $other_name"
            }
        }
        lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $faults] > 0} {
        error "illegal memory placement:\n[join $faults \n]"
    }
    puts "Memories: [llength $boxes] inside the die, on grid, fixed and apart"
}
