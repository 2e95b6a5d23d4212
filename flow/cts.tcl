# Clock trees for clk and aclk, with the memories clocked early

source [file join [file dirname [info script]] backend.tcl]
load_checkpoint 8_detail_place
set_mode func
apply_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre_um {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc place_um {inst x y} {
    global dbu
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

# Clock pins of a clock's registers; the timer counts the memories among
# them, which are left out here
proc register_clock_pins {clock} {
    global memory_master
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $memory_master} {
            lappend pins $pin
        }
    }
    if {[llength $pins] == 0} {
        error "no register is clocked by $clock"
    }
    return $pins
}

proc mean_register_arrival {clock} {
    set sum 0.0
    set pins [register_clock_pins $clock]
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

# Memory clock pins
# The memories come off the clock before the register tree is built, so that
# the builder balances the registers alone. They get a tree of their own
# from the clock's root below, and the register tree starts later by as much
# as the memories must lead.
set memories {}
set memory_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $memory_master} {
        continue
    }
    set pin [$inst findITerm clk]
    if {[$pin getNet] eq "NULL"} {
        error "memory [$inst getName] has no clock"
    }
    lappend memories $inst
    lappend memory_clocks [[$pin getNet] getName]
    $pin disconnect
}
set memory_clocks [lsort -unique $memory_clocks]
if {[llength $memory_clocks] != 1} {
    error "the memories are clocked from several nets: $memory_clocks"
}
set memory_clock_source [$block findNet [lindex $memory_clocks 0]]
puts "Memory clock pins taken off [$memory_clock_source getName]: [llength $memories]"

# Register tree
# Clock wires are estimated on M5, where the trunks are routed. LVT buffers
# keep the tree off the SLVT share and vary less across corners than RVT.
# The tree takes its slew aim at the registers from the constraints'
# clock-path limit (about 46 ps for the 60 ps there).
# The gated branches run along the whole row (the ingest assemblers sit at
# every channel mouth): with buffers further apart than 80 um their inner
# nets reached 124 ps of slew once routed, and a BUFx4f on 110 um of trunk
# 81 ps, so the tree takes nothing weaker than BUFx8. The coarse gates that
# remain drive branches across the strip, where a BUFx8 on 68 um of routed
# wire still reached 66 ps at SS (run route-4), so buffers stand at most
# 60 um apart.
set_wire_rc -clock -layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_max_skew 30
set clock_buffer_distance 60
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -max_skew $clock_max_skew -distance_between_buffers $clock_buffer_distance -balance_levels
detailed_placement
estimate_parasitics -placement

# Memory tree leaves
# The clock pins sit at the north end of the channels, 86 um from the nearest
# row, where no cell may stand. Each memory gets a buffer at the channel mouth
# and a wide wire up the channel, because a plain wire there gives 300 ps of
# slew.
set leaf_buffer BUFx16f_ASAP7_75t_L
set leaf_master [$db findMaster $leaf_buffer]
set leaf_width [expr {double([$leaf_master getWidth]) / $dbu}]
set leaf_height [expr {double([$leaf_master getHeight]) / $dbu}]
create_ndr -name $memory_clock_rule -width $memory_clock_widths -spacing $memory_clock_spacings
set memory_root_net [odb::dbNet_create $block memory_clock_root]
$memory_root_net setSigType CLOCK
foreach memory $memories {
    set box [$memory getBBox]
    # The pin face looks into the channel: east for the mirrored west member
    if {[$memory getOrient] eq "MY"} {
        set x [expr {double([$box xMax]) / $dbu + 1.0}]
    } else {
        set x [expr {double([$box xMin]) / $dbu - 1.0 - $leaf_width}]
    }
    set y [expr {double([$box yMin]) / $dbu - $halo_south - $leaf_height}]
    set name [string map {\\ {} [ _ ] _ . _} [$memory getName]]
    set leaf [odb::dbInst_create $block $leaf_master memory_clock_leaf_$name]
    set leaf_net [odb::dbNet_create $block memory_clock_$name]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $memory_root_net
    [$leaf findITerm Y] connect $leaf_net
    [$memory findITerm clk] connect $leaf_net
    assign_ndr -ndr $memory_clock_rule -net [$leaf_net getName]
    place_um $leaf $x $y
    $leaf setDoNotTouch 1
}

# Memory tree
# Its root stands beside the clock port and starts on the port's net, and
# the builder balances the 20 leaves from there.
set memory_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set memory_max_skew 10
set memory_root [odb::dbInst_create $block $leaf_master memory_clock_root_buffer]
[$memory_root findITerm A] connect $memory_clock_source
[$memory_root findITerm Y] connect $memory_root_net
set port_box [[lindex [[lindex [$memory_clock_source getBTerms] 0] getBPins] 0] getBBox]
set port_x [expr {double([$port_box xMin]) / $dbu}]
set port_y [expr {double([$port_box yMin]) / $dbu}]
place_um $memory_root [expr {$port_x - 5.0}] $port_y
clock_tree_synthesis -clk_nets [$memory_root_net getName] -root_buf $leaf_buffer -buf_list $memory_buffers \
    -max_skew $memory_max_skew -distance_between_buffers $clock_buffer_distance

detailed_placement

# Lead
# The lead is set at the fast corner, where it pays for hold. The memory
# tree has long wires, which do not speed up with the cells, so the lead
# comes out larger at the slow corner. Routing took 17 ps off the estimate
# at the fast corner, which the 60 ps asked for here leave room for.
add_scenes
estimate_parasitics -placement

proc mean_arrival {pins side} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_${side}_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

set register_pins [register_clock_pins clk]
set memory_pins [lmap memory $memories {get_pins [$memory getName]/clk}]
proc fast_lead {} {
    global register_pins memory_pins
    return [expr {[mean_arrival $register_pins min] - [mean_arrival $memory_pins min]}]
}

set memory_lead 60.0
set lead_tolerance 6.0
puts [format "Memory tree on the port: lead %.1f ps at the fast corner" [fast_lead]]

# Where the memory tree is the slower of the two, delay buffers go between
# the port and the register tree's root. They are common to every register
# path, so they cost register paths nothing but latency, and the port
# budgets follow the tree's mean.
set delay_buffer BUFx4f_ASAP7_75t_L
set register_roots {}
foreach iterm [$memory_clock_source getITerms] {
    if {[[$iterm getInst] getName] ne "memory_clock_root_buffer"} {
        lappend register_roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
}
set delays 0
while {[fast_lead] < $memory_lead - $lead_tolerance} {
    if {$delays >= 16} {
        error "the memories lead by only [format %.1f [fast_lead]] ps after $delays delay buffers"
    }
    insert_buffer -buffer_cell $delay_buffer -load_pins $register_roots \
        -buffer_name clock_delay -net_name clock_delay -location [list [expr {$port_x - 8.0 - $delays}] $port_y]
    incr delays
    detailed_placement
    estimate_parasitics -placement
}

# Where the memories lead by too much, small buffers go in front of the
# memory tree's root.
set pad_buffer BUFx2_ASAP7_75t_R
set pads 0
while {[fast_lead] > $memory_lead + $lead_tolerance} {
    if {$pads >= 16} {
        error "the memories still lead by [format %.1f [fast_lead]] ps after $pads pad buffers"
    }
    insert_buffer -buffer_cell $pad_buffer -load_pins [get_pins memory_clock_root_buffer/A] \
        -buffer_name memory_clock_pad -net_name memory_clock_pad -location [list [expr {$port_x - 8.0}] [expr {$port_y - 1.0 - $pads}]]
    incr pads
    detailed_placement
    estimate_parasitics -placement
}

set slow_mean [mean_arrival $register_pins max]
set fast_mean [mean_arrival $register_pins min]
foreach pin $memory_pins {
    puts [format "  %-32s lead %5.1f ps fast, %5.1f ps slow, slew %4.1f ps" [get_full_name $pin] \
        [expr {$fast_mean - [get_property $pin arrival_min_rise]}] \
        [expr {$slow_mean - [get_property $pin arrival_max_rise]}] [get_property $pin slew_max_rise]]
}
puts [format "Memories lead the registers by %.1f ps fast and %.1f ps slow, with %d delay and %d pad buffers" \
    [fast_lead] [expr {$slow_mean - [mean_arrival $memory_pins max]}] $delays $pads]

# Repair must leave the memory tree as it is, pads and root included
$memory_root setDoNotTouch 1
set frontier [list $memory_root_net]
$memory_root_net setDoNotTouch 1
while {[llength $frontier] > 0} {
    set next {}
    foreach net $frontier {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isOutputSignal] || ![regexp {^BUF} [[$inst getMaster] getName]]} {
                continue
            }
            $inst setDoNotTouch 1
            set load [[$inst findITerm Y] getNet]
            $load setDoNotTouch 1
            lappend next $load
        }
    }
    set frontier $next
}
foreach inst [$block getInsts] {
    if {[string match memory_clock_pad* [$inst getName]]} {
        $inst setDoNotTouch 1
        [[$inst findITerm Y] getNet] setDoNotTouch 1
    }
}

# aclk follows clk
# The SoC aligns the two clocks at the ports, and every crossing between
# them is timed in one cycle, so aclk's registers must see their clock when
# clk's do. Where its smaller tree arrives early, buffers at its root make
# up the difference.
set align_buffer BUFx4f_ASAP7_75t_L
set align_tolerance 10.0
set aclk_port [$block findBTerm aclk]
set aclk_box [[lindex [$aclk_port getBPins] 0] getBBox]
set aclk_x [expr {double([$aclk_box xMin]) / $dbu - 3.0}]
set aclk_y [expr {double([$aclk_box yMin]) / $dbu}]
set added 0
while {[mean_register_arrival clk] - [mean_register_arrival aclk] > $align_tolerance} {
    if {$added >= 40} {
        error "aclk is still early after $added alignment buffers"
    }
    insert_buffer -net [[$aclk_port getNet] getName] -buffer_cell $align_buffer \
        -buffer_name aclk_align -net_name aclk_align -location [list $aclk_x $aclk_y]
    incr added
    detailed_placement
    estimate_parasitics -placement
}
puts [format "aclk aligned to clk with %d buffers; the means differ by %.1f ps" $added \
    [expr {[mean_register_arrival clk] - [mean_register_arrival aclk]}]]

# Slew limit
# The tree is held to the constraints' clock-path limit here, at SS on
# estimated wires. The estimate reads the clock gates' inputs about 4 ps
# lower than extraction, so the final layout is checked again at every
# corner.
source [file join [file dirname [info script]] .. scripts clock_network.tcl]
set slew_limits [clock_slew_limits [file join $reports cts_constraints.sdc]]
if {[dict size $slew_limits] == 0} {
    error "the constraints set no clock slew limit"
}
set handle [open [file join $reports cts_clock_slew.rpt] w]
set slew_misses 0
foreach clock [dict keys $slew_limits] {
    set worst {0.0 ""}
    foreach item [network_pins $clock] {
        foreach edge {rise fall} slew [item_slews $item] {
            if {$slew > [dict get $slew_limits $clock $edge]} {
                puts $handle [format "%-5s %-4s %6.1f ps over %s" $clock $edge $slew [lindex $item 0]]
                incr slew_misses
            }
            if {$slew > [lindex $worst 0]} {
                set worst [list $slew [lindex $item 0]]
            }
        }
    }
    puts $handle [format "%-5s limit %5.1f ps, worst %5.1f ps at %s" $clock [dict get $slew_limits $clock rise] {*}$worst]
}
close $handle
puts [exec cat [file join $reports cts_clock_slew.rpt]]
if {$slew_misses > 0} {
    error "$slew_misses clock pin edges over the slew limit, listed in [file join $reports cts_clock_slew.rpt]"
}

check_placement
report_clock_skew -digits 1 > [file join $reports cts_skew.rpt]
report_clock_latency -digits 1 > [file join $reports cts_latency.rpt]
report_instance_classes [file join $reports cts_instances.rpt]

save_checkpoint 9_cts
