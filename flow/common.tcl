# Libraries, checkpoints and timing set-up shared by the stages

source [file join [file dirname [info script]] block_settings.tcl]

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

# Clock of a flop: follow its clock net back through clock gates, buffers
# and the test clock multiplexer's functional input to the port
proc clock_port {inst} {
    global clock_mux_pattern clock_mux_functional_pin
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
        if {$net eq "NULL"} {
            return ""
        }
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            return [[lindex $ports 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master [[$cell getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$cell findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$cell findITerm A] getNet]
        } elseif {[string match $clock_mux_pattern [$cell getName]]} {
            set net [[$cell findITerm $clock_mux_functional_pin] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Gates left driving nothing when scan rewires a net: each goes, and so does
# whatever fed only it, back to a register, a port or a net still in use
proc remove_dead_gates {nets} {
    set removed 0
    set frontier $nets
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
                continue
            }
            set driver ""
            set loads 0
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                } else {
                    incr loads
                }
            }
            if {$loads > 0} {
                continue
            }
            if {$driver eq ""} {
                odb::dbNet_destroy $net
                continue
            }
            set inputs [dead_gate_inputs $driver]
            if {$inputs ne "kept"} {
                lappend next {*}$inputs
                incr removed
            }
        }
        set frontier [lsort -unique $next]
    }
    return $removed
}

# Removes a gate whose every output is unloaded and gives its input nets, or
# gives "kept"; registers, memories, clock gates and kept cells stay
proc dead_gate_inputs {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isDoNotTouch] || [is_spare $inst]
            || [regexp {^(DFF|SDF|DHL|DLL|ICG|TAP|FILL|DECAP)} [$master getName]]} {
        return kept
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getBTerms]] > 0} {
                return kept
            }
            foreach other [$net getITerms] {
                if {![$other isOutputSignal]} {
                    return kept
                }
            }
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $net
        }
    }
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
    return $inputs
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

proc apply_constraints {{scan_enable_setup 0}} {
    global platform_dir derate_early derate_late m8_resistance m9_resistance
    global routing_layer_min routing_layer_max clock_layer_min
    read_sdc $::env(FLOW_SDC)

    # The flow times scan_en as an ordinary input, so that repair buffers the
    # scan enable and sees the shift paths. test_mode stays at 0, which keeps
    # the scan outputs out of the functional budget.
    unset_case_analysis [get_ports scan_en]

    # scan_en switches only in scan shift, which runs at the tester's 10 ns,
    # and sign-off's shift mode times its setup at that period. In the
    # functional view it would get a core period from a 500 ps budget, and
    # setup repair then gave the enable's 10,000 loads a tree of 889 buffers
    # with SLVT inverter chains (route-11), so its setup is left to
    # electrical repair (557 buffers on route-12) and its hold stays checked.
    # A stage can keep the setup check (scan_enable_setup), as rcal's global
    # placement does (settings).
    if {!$scan_enable_setup} {
        set_false_path -setup -from [get_ports scan_en]
    }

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

# Spare cells
# Every spare is named spare_c<cluster>_<kind>_<index>; its tie nets carry
# the tie cell's name with _net, since a netlist cannot give a net and an
# instance one name.
proc is_spare {inst} {
    return [string match spare_* [$inst getName]]
}

proc spare_kind {inst} {
    if {![regexp {^spare_c\d+_(\w+)_\d+$} [$inst getName] -> kind]} {
        error "spare [$inst getName] does not follow the spare naming"
    }
    return $kind
}

proc spare_is_flop {inst} {
    return [string match SDF* [[$inst getMaster] getName]]
}

proc spare_tie_net_name {tie_name} {
    return ${tie_name}_net
}

# Largest Manhattan distance in um from any point to its nearest target,
# and the point where it is; both are flat x y lists in um
proc largest_distance {points targets bin} {
    if {[llength $targets] == 0} {
        error "no target to measure a distance to"
    }
    foreach {x y} $targets {
        lappend grid([expr {int(floor($x / $bin))}],[expr {int(floor($y / $bin))}]) $x $y
    }
    set rings [expr {[array size grid] + 2}]
    set worst 0.0
    set worst_at {}
    foreach {x y} $points {
        set bx [expr {int(floor($x / $bin))}]
        set by [expr {int(floor($y / $bin))}]
        set best Inf
        for {set ring 0} {$ring < 1000 && $best > ($ring - 1) * $bin} {incr ring} {
            for {set i [expr {$bx - $ring}]} {$i <= $bx + $ring} {incr i} {
                for {set j [expr {$by - $ring}]} {$j <= $by + $ring} {incr j} {
                    if {max(abs($i - $bx), abs($j - $by)) != $ring || ![info exists grid($i,$j)]} {
                        continue
                    }
                    foreach {tx ty} $grid($i,$j) {
                        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
                        if {$distance < $best} {
                            set best $distance
                        }
                    }
                }
            }
        }
        if {$best > $worst} {
            set worst $best
            set worst_at [list $x $y]
        }
    }
    return [list $worst $worst_at]
}

# Centres in um of the design's standard cells, spares left out
proc standard_cell_centres {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set centres {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [is_spare $inst]} {
            continue
        }
        set box [$inst getBBox]
        lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
    return $centres
}

# Spares by name from a record of name, master and, once placed, location
proc read_spare_record {path} {
    if {![file readable $path]} {
        error "no spare record $path"
    }
    set record {}
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
        if {[string trim $line] eq "" || [string match cluster* $line]} {
            continue
        }
        if {![regexp {^(spare_\S+) (\S+)(?: (-?\d+) (-?\d+))?$} $line -> name master x y]} {
            close $handle
            error "unparsed line in $path: $line"
        }
        dict set record $name [list $master $x $y]
    }
    close $handle
    if {[dict size $record] == 0} {
        error "the spare record $path lists no spare"
    }
    return $record
}

proc write_spare_record {path {placed 0}} {
    set handle [open $path w]
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [spare_insts]] {
        set line "[$inst getName] [[$inst getMaster] getName]"
        if {$placed} {
            append line " [join [$inst getLocation]]"
        }
        puts $handle $line
    }
    close $handle
}

proc spare_insts {} {
    set spares {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_spare $inst]} {
            lappend spares $inst
        }
    }
    return $spares
}

# Every recorded spare is there on its master, at its recorded place once
# placed, with each input but a flop's clock on a spare tie net and the
# tie-high's output open; with
# tree set, each spare flop hangs on a leaf of the built clock tree. The
# stage fails on any fault, and its log gets one line of counts.
proc check_spares {record_path {tree 0}} {
    set block [ord::get_db_block]
    set record [read_spare_record $record_path]
    set faults {}
    set counts {}
    set clusters {}
    set leaves {}
    dict for {name expected} $record {
        lassign $expected master x y
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lappend faults "$name is missing"
            continue
        }
        if {[[$inst getMaster] getName] ne $master} {
            lappend faults "$name changed from $master to [[$inst getMaster] getName]"
        }
        if {$x ne "" && [$inst getLocation] ne [list $x $y]} {
            lappend faults "$name moved from ($x $y) to ([join [$inst getLocation]])"
        }
        dict incr counts [spare_kind $inst]
        regexp {^spare_(c\d+)_} $name -> cluster
        dict set clusters $cluster 1
        if {[string match TIEHI* $master] && [[$inst findITerm H] getNet] ne "NULL"} {
            lappend faults "$name drives [[[$inst findITerm H] getNet] getName], where its output should be open"
        }
        if {[string match TIE* $master]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[spare_is_flop $inst] && $pin eq "CLK"} {
                if {$net eq "NULL"} {
                    lappend faults "$name/CLK is unconnected"
                } elseif {$tree} {
                    set driver ""
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} {
                            set driver [$other getInst]
                        }
                    }
                    if {[llength [$net getBTerms]] > 0 || $driver eq ""
                            || ![regexp {^BUF} [[$driver getMaster] getName]]} {
                        lappend faults "$name/CLK is on [$net getName], which is not a leaf of the clock tree"
                    } else {
                        dict set leaves [$net getName] 1
                    }
                }
                continue
            }
            if {$net eq "NULL" || ![string match spare_c*_tielo_*_net [$net getName]]} {
                lappend faults "$name/$pin is not on a spare tie net"
            }
        }
    }
    foreach inst [spare_insts] {
        if {![dict exists $record [$inst getName]]} {
            lappend faults "[$inst getName] is not in $record_path"
        }
    }
    set kinds {}
    dict for {kind count} $counts {
        lappend kinds "$kind $count"
    }
    set line "spares: [llength [spare_insts]] instances of [dict size $record] recorded, in [dict size $clusters] clusters\
        ([join $kinds {, }])"
    if {$tree} {
        append line ", flops on [dict size $leaves] clock tree leaves"
    }
    if {[llength $faults] > 0} {
        puts "$line; [llength $faults] faults"
        error "spare cells changed:\n[join [lrange $faults 0 19] \n]"
    }
    puts "$line; all as recorded in [file tail $record_path]"
}
