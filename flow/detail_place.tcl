# Port buffers, electrical repair and legal placement

source [file join [file dirname [info script]] common.tcl]
load_checkpoint 7_spares
apply_constraints

estimate_parasitics -placement
buffer_ports

# Ports that buffer_ports leaves bare
# It skips inputs under case analysis (test_mode), the scan outputs come from
# the stitching stage after it, and a port may already sit on a buffer far
# from its pin, so each of these gets its buffer here.
set port_buffer BUFx2_ASAP7_75t_R
set block [ord::get_db_block]
set clock_ports {clk aclk}

proc is_buffer {iterm} {
    return [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]
}

# A port needs a buffer where a cell other than a buffer sits on its net, or
# where no buffer on it stands within reach of the pin; a port that reaches
# no cell (the unread address bits) needs none. Timing-driven placement can
# leave a port on a repair buffer far inside (s_axi_wvalid's stood 76 um
# away), whose wire the timing model then lumps into the pin. The north
# outputs are exempt from the reach, because the memory row lies between them
# and the rows. The north inputs get theirs in the strip further down.
proc port_is_bare {bterm {reach ""}} {
    global pins_north port_buffer_reach
    if {$reach eq ""} {
        set reach $port_buffer_reach
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        return 0
    }
    set buffers {}
    foreach iterm [$net getITerms] {
        if {![is_buffer $iterm]} {
            return 1
        }
        lappend buffers [$iterm getInst]
    }
    if {[llength $buffers] == 0} {
        return 0
    }
    foreach pattern $pins_north {
        if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
            return 0
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    foreach inst $buffers {
        set box [$inst getBBox]
        set distance [expr {(abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])) / double($dbu)}]
        if {$distance <= $reach} {
            return 0
        }
    }
    return 1
}

# A buffer that stands just inside the reach here can end past it once
# legalised: chest_data[6]'s only buffer was a repair buffer 39.9 um from the
# pin, and 40.4 um after legalising (route-12's placement), so ports are
# buffered where theirs stands beyond the reach less this allowance.
set port_buffer_legalising_allowance 5.0
set added 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set sig [$bterm getSigType]
    if {$sig eq "POWER" || $sig eq "GROUND" || $name in $clock_ports
            || ![port_is_bare $bterm [expr {$port_buffer_reach - $port_buffer_legalising_allowance}]]} {
        continue
    }
    set net [$bterm getNet]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / [$block getDbUnitsPerMicron]}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / [$block getDbUnitsPerMicron]}]
    set die [$block getDieArea]
    set x [expr {min($x, double([$die xMax]) / [$block getDbUnitsPerMicron] - 2.0)}]
    set y [expr {min($y, double([$die yMax]) / [$block getDbUnitsPerMicron] - 1.0)}]
    set safe [string map {[ _ ] {}} $name]
    if {[$bterm getIoType] eq "OUTPUT"} {
        # The port keeps its net, whose name the netlist gives the port, and
        # the driving cell moves to a new net into the buffer. Moving the port
        # instead left a net of the port's name inside, which the written
        # netlist joined to the port as a loop through the buffer.
        set drivers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                error "output $name also feeds cells inside the block, so it cannot take a plain port buffer"
            }
            lappend drivers $iterm
        }
        if {[llength $drivers] != 1} {
            error "output $name has [llength $drivers] driving cells"
        }
        set driver [lindex $drivers 0]
        set inner_net [odb::dbNet_create $block port_$safe]
        $driver disconnect
        $driver connect $inner_net
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer] port_buffer_$safe]
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm Y] connect $net
        $buffer setLocation [expr {round($x * [$block getDbUnitsPerMicron])}] [expr {round($y * [$block getDbUnitsPerMicron])}]
        $buffer setPlacementStatus PLACED
    } else {
        insert_buffer -net [$net getName] -buffer_cell $port_buffer -buffer_name port_buffer_$safe \
            -net_name port_$safe -location [list $x $y]
    }
    incr added
}
global_connect
puts "Port buffers added beside buffer_ports: $added"

# Timing repair rebuilds cones of logic through the port buffers as well
# (three s_axi_wdata bits lost theirs), so every port buffer is kept from
# here on
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set sig [$bterm getSigType]
    if {$net eq "NULL" || $sig eq "POWER" || $sig eq "GROUND" || [$bterm getName] in $clock_ports} {
        continue
    }
    set north 0
    foreach pattern $pins_north {
        if {[string match $pattern [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
            set north 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[is_buffer $iterm]} {
            [$iterm getInst] setDoNotTouch 1
            if {!$north} {
                lappend port_buffers [$iterm getInst]
            }
        }
    }
}
puts "Port buffers kept: [llength $port_buffers] held near their pins, the north outputs' free"

# Every port buffered, and every port on the net of its own name, since a
# written netlist joins a net of that name to the port
proc check_port_buffers {} {
    global clock_ports
    set block [ord::get_db_block]
    set bare {}
    set renamed {}
    foreach bterm [$block getBTerms] {
        set sig [$bterm getSigType]
        if {$sig eq "POWER" || $sig eq "GROUND"} {
            continue
        }
        if {[$bterm getName] ni $clock_ports && [port_is_bare $bterm]} {
            lappend bare [$bterm getName]
        }
        set named [$block findNet [$bterm getName]]
        if {$named ne "NULL" && $named ne [$bterm getNet]} {
            lappend renamed [$bterm getName]
        }
    }
    if {[llength $bare] > 0} {
        error "ports without a buffer: $bare"
    }
    if {[llength $renamed] > 0} {
        error "ports off the net of their own name: $renamed"
    }
}
check_port_buffers

repair_design

# North inputs
# A north input's buffer joins the strip above the memory row, beside its
# pin. Below the row its wire crosses the memories, and the timing model
# lumps that wire into the pin as a capacitance that the SoC's driver sees
# without its resistance (18 fF at cal_ready on rcal2-route-3, 3.96 ps
# optimistic for hold at FF).
set north_group [$block findGroup north_strip]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach pattern $pins_north {
        if {![string match $pattern [$bterm getName]]} {
            continue
        }
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        foreach iterm [[$bterm getNet] getITerms] {
            if {[is_buffer $iterm]} {
                set inst [$iterm getInst]
                $north_group addInst $inst
                $inst setLocation [$pin xMin] [expr {[$pin yMin] - [[$inst getMaster] getHeight]}]
            }
        }
    }
}

# Once legal, the port buffers stay where they are: improving the placement
# moved eight of them beyond the reach from their pins (run route-5). The
# north outputs' buffers stand below the memory row, where legalising first puts
# them, and stay free, because held there they crowd the edge at which their
# wires enter the row. The north inputs' buffers are held in the strip.
detailed_placement
foreach buffer $port_buffers {
    $buffer setPlacementStatus FIRM
}

# A north input's buffer must stand in the strip above the memory row
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} {
        continue
    }
    foreach pattern $pins_north {
        if {[string match $pattern [$bterm getName]] && [port_is_bare $bterm]} {
            error "north input [$bterm getName] has no buffer within $port_buffer_reach um of its pin after legalising"
        }
    }
}

# The spares keep their legal places from here to the end of the flow
foreach inst [spare_insts] {
    $inst setPlacementStatus FIRM
}
improve_placement

# Buffers of timing-driven placement
# Global placement buffers and sizes for timing on its own rough wires, and
# the electrical repair above buffers again; on the legal placement most of
# those buffers pay nothing. Setup repair's own step that takes buffers out
# and puts them back where they pay is kept only where its first try gains:
# in rcal's route-7 it took out 3,207 and put in 760, in route-8 (four rows
# fewer under the north strip) it was taken back, and the block held 3,266
# more cells at placement, over its cell goal (run place-4). Where
# placement_buffer_removal is 1, they are therefore taken out here, the
# electrical repair puts back what the limits need, and setup repair
# buffers what timing needs.
if {$placement_buffer_removal} {
    set placement_buffers {}
    foreach inst [$block getInsts] {
        if {[regexp {^(rebuffer|load_slew)\d+$} [$inst getName]] && ![$inst isDoNotTouch]
                && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
            lappend placement_buffers [$inst getName]
        }
    }
    set before [llength [$block getInsts]]
    if {[llength $placement_buffers] > 0} {
        remove_buffers {*}$placement_buffers
    }
    puts "Buffers of placement and electrical repair taken out: [expr {$before - [llength [$block getInsts]]}] of [llength $placement_buffers] named"
    estimate_parasitics -placement
    repair_design
}

# Timing repair moves and resizes cells, so the electrical repair runs
# again behind it
estimate_parasitics -placement
repair_timing -setup
repair_design
detailed_placement
check_placement -verbose
check_macros
check_supplies
check_port_buffers

# Placed timing and size
estimate_parasitics -placement
set reports [file join $flow_dir reports]
file mkdir $reports
check_constraints [file join $reports place_unconstrained.rpt]
report_worst_slack -max -digits 1 > [file join $reports place_slack.rpt]
report_tns -max -digits 1 >> [file join $reports place_slack.rpt]
report_worst_slack -min -digits 1 >> [file join $reports place_slack.rpt]
set clk_path [lindex [find_timing_paths -path_delay max -path_group clk -group_path_count 1] 0]
set clk_slack [get_property $clk_path slack]
set handle [open [file join $reports place_slack.rpt] a]
puts $handle [format "clk worst slack %.1f, goal %s: %s" $clk_slack $setup_wns_goal_ps \
    [expr {$clk_slack >= $setup_wns_goal_ps ? "met" : "missed"}]]
close $handle
foreach group {clk aclk} {
    report_checks -path_delay max -path_group $group -group_path_count 5 \
        -fields {slew cap fanout} -digits 1 > [file join $reports place_paths_$group.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports place_electrical.rpt]
report_design_area
report_instance_classes [file join $reports place_instances.rpt]
report_port_tree scan_en [file join $reports place_scan_enable.rpt]

# Spares once legal: the farthest that any cell now lies from a spare of
# each kind, and from an aclk spare for the flops on aclk
set dbu [$block getDbUnitsPerMicron]
set cell_points [standard_cell_centres]
set kind_points {}
foreach inst [spare_insts] {
    set box [$inst getBBox]
    dict lappend kind_points [spare_kind $inst] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}
set aclk_points {}
foreach inst [$block getInsts] {
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]] && ![is_spare $inst] && [clock_port $inst] eq $scan_clock_other} {
        set box [$inst getBBox]
        lappend aclk_points [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    }
}
set handle [open [file join $reports place_spare_reach.rpt] w]
dict for {kind points} $kind_points {
    if {[string match dff_$scan_clock_other $kind]} {
        set from $aclk_points
    } else {
        set from $cell_points
    }
    lassign [largest_distance $from $points $spare_reach] distance at
    puts $handle [format "%-9s %4d spares, farthest cell %6.2f um away at (%.2f %.2f)" $kind [expr {[llength $points] / 2}] \
        $distance {*}$at]
}
close $handle
puts [exec cat [file join $reports place_spare_reach.rpt]]
write_spare_record [file join $flow_dir spares_placed.txt] 1
check_spares [file join $flow_dir spares.txt]

# The aclk domain's spare flip-flops go behind the test clock multiplexer,
# whose output clocks the domain in both modes. Their clocks stay on aclk's
# port net through placement, as the spare stage left them.
set clock_mux NULL
foreach inst [$block getInsts] {
    if {[string match $clock_mux_pattern [$inst getName]]} {
        set clock_mux $inst
    }
}
if {$clock_mux eq "NULL"} {
    error "no test clock multiplexer matching $clock_mux_pattern"
}
set aclk_port_net [[$block findBTerm $scan_clock_other] getNet]
set moved 0
foreach iterm [$aclk_port_net getITerms] {
    set inst [$iterm getInst]
    if {[is_spare $inst] && [spare_is_flop $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
        $iterm disconnect
        $iterm connect [[$clock_mux findITerm Y] getNet]
        incr moved
    }
}
puts "Spare flip-flops moved behind the test clock multiplexer: $moved"

save_checkpoint 8_detail_place
write_def [file join $flow_dir 8_detail_place.def]

# Taps have no function and no timing view, so the netlist for the
# equivalence check leaves them out
write_verilog -remove_cells $tap_master [file join $flow_dir 8_detail_place.v]
