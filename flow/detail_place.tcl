# Port buffers, electrical repair and legal placement

source [file join [file dirname [info script]] common.tcl]
load_checkpoint 7_scan_stitch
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
# away), whose wire the timing model then lumps into the pin. The north pins
# are exempt from the reach, because the memory row lies between them and
# the rows.
proc port_is_bare {bterm} {
    global pins_north port_buffer_reach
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
        if {[string match $pattern [$bterm getName]]} {
            return 0
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    foreach inst $buffers {
        set box [$inst getBBox]
        set distance [expr {(abs([$box xMin] - [$pin xMin]) + abs([$box yMin] - [$pin yMin])) / double($dbu)}]
        if {$distance <= $port_buffer_reach} {
            return 0
        }
    }
    return 1
}

set added 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set sig [$bterm getSigType]
    if {$sig eq "POWER" || $sig eq "GROUND" || $name in $clock_ports || ![port_is_bare $bterm]} {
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
set kept 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set sig [$bterm getSigType]
    if {$net eq "NULL" || $sig eq "POWER" || $sig eq "GROUND" || [$bterm getName] in $clock_ports} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[is_buffer $iterm]} {
            [$iterm getInst] setDoNotTouch 1
            incr kept
        }
    }
}
puts "Port buffers kept: $kept"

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

detailed_placement
improve_placement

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

save_checkpoint 8_detail_place
write_def [file join $flow_dir 8_detail_place.def]

# Taps have no function and no timing view, so the netlist for the
# equivalence check leaves them out
write_verilog -remove_cells $tap_master [file join $flow_dir 8_detail_place.v]
