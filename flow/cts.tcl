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
# them, which are left out here, and the aclk domain's registers under clk
# as well, ignoring the test clock multiplexer's constant select
proc register_clock_pins {clock} {
    global memory_master
    set pins {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
        set clocks [lmap item [get_property $pin clocks] {get_full_name $item}]
        if {[get_property [get_cells -of_objects $pin] ref_name] ne $memory_master && $clock in $clocks} {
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

# Test clock multiplexer
# The tree builder traces aclk through the multiplexer and hangs the aclk
# domain's tree on aclk's port net, which would leave the multiplexer out.
# So the multiplexer comes out of the network while the trees are built: its
# loads move onto aclk's port net, and its inputs come off both port nets,
# since on clk's the builder would take its test input for a register. Behind
# the trees it goes back in at the root of aclk's tree, with its test input
# on clk's port net ahead of the delay buffers. In scan shift the aclk
# domain then sees clk as late as it sees aclk in functional use. The
# multiplexer stands beside the clk port, so that clk's port net, whose
# driver the constraints take as a BUFx2, gains little more than the pin,
# and the aclk port's net, which now drives only the multiplexer, carries
# the 14 um between the two pins.
set clock_mux {}
foreach inst [$block getInsts] {
    if {[string match $clock_mux_pattern [$inst getName]]} {
        lappend clock_mux $inst
    }
}
if {[llength $clock_mux] != 1} {
    error "expected one test clock multiplexer matching $clock_mux_pattern, found [llength $clock_mux]"
}
set clock_mux [lindex $clock_mux 0]
set clk_port_net [[$block findBTerm clk] getNet]
set clock_mux_test [$clock_mux findITerm $clock_mux_test_pin]
if {[$clock_mux_test getNet] eq "NULL" || [[$clock_mux_test getNet] getName] ne [$clk_port_net getName]} {
    error "the test clock multiplexer's $clock_mux_test_pin is not on clk's port net"
}
$clock_mux_test disconnect
set aclk_port_net [[$block findBTerm aclk] getNet]
if {[[[$clock_mux findITerm $clock_mux_functional_pin] getNet] getName] ne [$aclk_port_net getName]} {
    error "the test clock multiplexer's $clock_mux_functional_pin is not on aclk's port net"
}
[$clock_mux findITerm $clock_mux_functional_pin] disconnect
set aclk_domain_net [[$clock_mux findITerm Y] getNet]
set moved 0
foreach iterm [$aclk_domain_net getITerms] {
    if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $aclk_port_net
        incr moved
    }
}
puts "Test clock multiplexer out of the network: $moved loads moved onto [$aclk_port_net getName]"
set clk_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set clock_mux_x [expr {double([$clk_box xMin]) / $dbu - 3.0}]
set clock_mux_y [expr {double([$clk_box yMin]) / $dbu - 4.0}]
place_um $clock_mux $clock_mux_x $clock_mux_y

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
# The gated branches run along the whole row (the ingest assemblers sit at
# every channel mouth): with buffers further apart than 80 um their inner
# nets reached 124 ps of slew once routed, and a BUFx4f on 110 um of trunk
# 81 ps, so the tree takes nothing weaker than BUFx8. The coarse gates that
# remain drive branches across the strip, where a BUFx8 on 68 um of routed
# wire still reached 66 ps at SS (run route-4), and a BUFx16f on 60 um with
# four loads 62 ps (run route-5), so buffers stand at most 50 um apart.
set_wire_rc -clock -layer M5
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_max_skew 30
set clock_buffer_distance 50

# Slew inside the tree
# The builder holds the nets inside the tree to the constraints' clock-path
# limit on estimated wires, which extraction reads up to 5 ps higher. In
# run route-6's layout A a clock gate in the middle of its split
# registers drove 71 um of wire to two buffers directly, at 51.9 ps on the
# estimate and 56.6 ps extracted against the limit of 60 ps. The tree is
# therefore built to 10 ps below each clock's limit, and the limits go back
# for the checks behind it. On the first closing layouts of release 2.0 a
# 10 ps margin still left an inner net of rcal2's lane 1 at 60.6 ps once
# routed (a buffer driving two leaves 27 and 45 um away over M6 and M7 in
# many pieces) and one of rcal's aclk tree at 59.7 ps, so the margin is
# 15 ps. The builder aims at the registers at 0.9 of the lowered limit,
# which is 40.5 ps, and takes -max_slew only where that is lower (its
# LPN-0154 line names the bound), so the 46.2 ps given here does not lift
# the aim.
#
# Leaf buffers
# The builder mostly gives the leaves of one gated branch one cell, and
# uses their size to balance the branches. On rcal's route-9 placement it
# took BUFx12f for 520 of the 746 register leaves, where a BUFx8 met the
# aim at 462 of them, and the clock network drew 0.34 mW more than on
# route-8. Naming BUFx8 as the leaf buffer made the builder balance with
# latency instead: on release 2.1's first rcal layout that took 296 more
# tree cells, raised the memories' lead at SS by 28 ps, which cost 634
# hold buffers on the memory read paths, and left the clock network at
# 4.22 mW against 3.90 with the builder's own leaves (run route-10). The
# builder keeps its choice.
source [file join [file dirname [info script]] .. scripts clock_network.tcl]
set slew_limits [clock_slew_limits [file join $reports cts_constraints.sdc]]
if {[dict size $slew_limits] == 0} {
    error "the constraints set no clock slew limit"
}
set clock_slew_margin 15
set clock_register_slew 46.2
dict for {clock edges} $slew_limits {
    set_max_transition -clock_path [expr {[dict get $edges rise] - $clock_slew_margin}] [get_clocks $clock]
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_slew $clock_register_slew \
    -max_skew $clock_max_skew -distance_between_buffers $clock_buffer_distance -balance_levels
dict for {clock edges} $slew_limits {
    set_max_transition -clock_path [dict get $edges rise] [get_clocks $clock]
}
detailed_placement
estimate_parasitics -placement

# Memory tree leaves
# Each clock pin sits at the north end of its channel, 84 um from the strip.
# A buffer at the channel mouth drives a wide wire up the channel to a second
# buffer of its own memory in the north strip, which drives the pin over
# about 2 um. Sign-off's extraction reads the wide wire at its layer's default
# width, about 1,250 ohm, so the 25 fF pin at its far end saw 71 to 80 ps of
# slew at SS (run rcal2-route-2), where the small input of the strip buffer
# sees about 30. A BUFx8 there drove the pin at 47.5 ps at SS (trial layout
# D), so the strip takes a BUFx12f, which two memories' buffers still fit
# beside each channel.
set leaf_buffer BUFx16f_ASAP7_75t_L
set leaf_master [$db findMaster $leaf_buffer]
set leaf_width [expr {double([$leaf_master getWidth]) / $dbu}]
set leaf_height [expr {double([$leaf_master getHeight]) / $dbu}]
set top_master [$db findMaster BUFx12f_ASAP7_75t_L]
set top_width [$top_master getWidth]
create_ndr -name $memory_clock_rule -width $memory_clock_widths -spacing $memory_clock_spacings
set memory_root_net [odb::dbNet_create $block memory_clock_root]
$memory_root_net setSigType CLOCK

# The north strip's lowest row, nearest the clock pins
set memory_top [[[lindex $memories 0] getBBox] yMax]
set top_row NULL
foreach row [$block getRows] {
    set y [[$row getBBox] yMin]
    if {$y >= $memory_top && ($top_row eq "NULL" || $y < [[$top_row getBBox] yMin])} {
        set top_row $row
    }
}
if {$top_row eq "NULL"} {
    error "no row above the memories for their clock buffers"
}
set top_row_y [[$top_row getBBox] yMin]
set top_row_x [[$top_row getBBox] xMin]
set site_width [[$top_row getSite] getWidth]
set top_row_cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] == $top_row_y && ![[$inst getMaster] isBlock]} {
        lappend top_row_cells [list [$box xMin] [$box xMax]]
    }
}

# First free site from x towards the channel's middle, in database units
proc free_top_site {x step} {
    global top_row_cells top_width top_row_x site_width
    set x [expr {$top_row_x + int(round(double($x - $top_row_x) / $site_width)) * $site_width}]
    for {set tries 0} {$tries < 40} {incr tries} {
        set taken 0
        foreach span $top_row_cells {
            if {$x < [lindex $span 1] && $x + $top_width > [lindex $span 0]} {
                set taken 1
                break
            }
        }
        if {!$taken} {
            lappend top_row_cells [list $x [expr {$x + $top_width}]]
            return $x
        }
        set x [expr {$x + $step * $site_width}]
    }
    error "no free site in the north strip near x = [expr {double($x) / [ord::get_db_block] getDbUnitsPerMicron]}]"
}

foreach memory $memories {
    set box [$memory getBBox]
    # The pin face looks into the channel: east for the mirrored west member
    if {[$memory getOrient] eq "MY"} {
        set x [expr {double([$box xMax]) / $dbu + 1.0}]
        set top_x [free_top_site [expr {[$box xMax] + $site_width}] 1]
    } else {
        set x [expr {double([$box xMin]) / $dbu - 1.0 - $leaf_width}]
        set top_x [free_top_site [expr {[$box xMin] - $site_width - $top_width}] -1]
    }
    set y [expr {double([$box yMin]) / $dbu - $halo_south - $leaf_height}]
    set name [string map {\\ {} [ _ ] _ . _} [$memory getName]]
    set leaf [odb::dbInst_create $block $leaf_master memory_clock_leaf_$name]
    set leaf_net [odb::dbNet_create $block memory_clock_$name]
    $leaf_net setSigType CLOCK
    set top [odb::dbInst_create $block $top_master memory_clock_top_$name]
    set top_net [odb::dbNet_create $block memory_clock_pin_$name]
    $top_net setSigType CLOCK
    [$leaf findITerm A] connect $memory_root_net
    [$leaf findITerm Y] connect $leaf_net
    [$top findITerm A] connect $leaf_net
    [$top findITerm Y] connect $top_net
    [$memory findITerm clk] connect $top_net
    assign_ndr -ndr $memory_clock_rule -net [$leaf_net getName]
    place_um $leaf $x $y
    $leaf setDoNotTouch 1
    $top setOrient [$top_row getOrient]
    $top setLocation $top_x $top_row_y
    $top setPlacementStatus FIRM
    $top setDoNotTouch 1
    [$block findGroup north_strip] addInst $top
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

# The lead (memory_lead in the settings) is held within this tolerance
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

# Test clock multiplexer back at the root of aclk's tree
# The port nets are looked up again, since buffers inserted on a port's net
# may have left the earlier handle behind them.
set aclk_port_net [[$block findBTerm aclk] getNet]
set moved 0
foreach iterm [$aclk_port_net getITerms] {
    if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $aclk_domain_net
        incr moved
    }
}
if {$moved == 0} {
    error "aclk's port net drives no tree to put behind the test clock multiplexer"
}
$aclk_domain_net setSigType CLOCK
if {[$aclk_port_net getNonDefaultRule] ne "NULL"} {
    $aclk_domain_net setNonDefaultRule [$aclk_port_net getNonDefaultRule]
}
[$clock_mux findITerm $clock_mux_functional_pin] connect $aclk_port_net
set clk_port_net [[$block findBTerm clk] getNet]
$clock_mux_test connect $clk_port_net
puts "Test clock multiplexer back in: it drives $moved loads of aclk's tree"
detailed_placement
estimate_parasitics -placement

# aclk follows clk
# The SoC aligns the two clocks at the ports, and every crossing between
# them is timed in one cycle, so aclk's registers must see their clock when
# clk's do. Where its smaller tree arrives early, buffers behind the test
# clock multiplexer make up the difference, in both modes.
set align_buffer BUFx4f_ASAP7_75t_L
set align_tolerance 10.0
set added 0
while {[mean_register_arrival clk] - [mean_register_arrival aclk] > $align_tolerance} {
    if {$added >= 40} {
        error "aclk is still early after $added alignment buffers"
    }
    insert_buffer -net [[[$clock_mux findITerm Y] getNet] getName] -buffer_cell $align_buffer \
        -buffer_name aclk_align -net_name aclk_align -location [list [expr {$clock_mux_x - 2.0}] $clock_mux_y]
    incr added
    detailed_placement
    estimate_parasitics -placement
}
puts [format "aclk aligned to clk with %d buffers; the means differ by %.1f ps" $added \
    [expr {[mean_register_arrival clk] - [mean_register_arrival aclk]}]]

# Crossing balance
# Hold between the domains binds on the crossing registers, which need not
# sit at their trees' means: on route-9 the bridge's clk registers were
# clocked 17 ps after the register file's aclk registers that they sample.
# With aclk_alignment set to crossings, aclk takes further alignment buffers
# while its paths into clk are the tighter direction at FF, judged on the
# mean slack of each direction's worst ends, and keeps the last buffer only
# where it leaves the two directions closer. A buffer costs about 11 ps at
# FF and 20 at SS, so the loop also stops before aclk's mean at SS passes
# clk's by more than half the tree's skew bound, or a crossing from aclk
# into clk loses its setup at SS.
set aclk_lead_max [expr {$clock_max_skew / 2.0}]
proc crossing_hold {from to} {
    set sum 0.0
    set count 0
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min \
            -scenes fast -group_path_count 1000 -endpoint_path_count 1] {
        # Port budgets count from the registers' mean only behind the tree,
        # so paths from and to ports are left to the later stages
        if {[get_property [get_property $path_end startpoint] is_port]
                || [get_property [get_property $path_end endpoint] is_port]} {
            continue
        }
        set sum [expr {$sum + [get_property $path_end slack]}]
        incr count
        if {$count == 50} {
            break
        }
    }
    if {$count == 0} {
        error "no hold path from $from to $to"
    }
    return [expr {$sum / $count}]
}

proc crossing_setup {from to} {
    set path_end [lindex [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -scenes slow -group_path_count 1] 0]
    if {$path_end eq ""} {
        error "no setup path from $from to $to"
    }
    return [get_property $path_end slack]
}

if {$aclk_alignment eq "crossings"} {
    set gap [expr {[crossing_hold clk aclk] - [crossing_hold aclk clk]}]
    puts [format "Crossing hold at FF, clk to aclk less aclk to clk: %.1f ps" $gap]
    while {$gap > 0.0} {
        if {$added >= 40} {
            error "the crossings are still unbalanced after $added alignment buffers"
        }
        set before [lmap inst [$block getInsts] {$inst getName}]
        insert_buffer -net [[[$clock_mux findITerm Y] getNet] getName] -buffer_cell $align_buffer \
            -buffer_name aclk_align -net_name aclk_align -location [list [expr {$clock_mux_x - 2.0}] $clock_mux_y]
        set buffer {}
        foreach inst [$block getInsts] {
            if {[string match aclk_align* [$inst getName]] && [$inst getName] ni $before} {
                lappend buffer [$inst getName]
            }
        }
        if {[llength $buffer] != 1} {
            error "expected one new alignment buffer, found [llength $buffer]"
        }
        detailed_placement
        estimate_parasitics -placement
        set next [expr {[crossing_hold clk aclk] - [crossing_hold aclk clk]}]
        set lead [expr {[mean_register_arrival aclk] - [mean_register_arrival clk]}]
        set setup [crossing_setup aclk clk]
        puts [format "  with alignment buffer %s: %.1f ps, aclk's mean %.1f ps after clk's at SS, setup %.1f ps" \
            $buffer $next $lead $setup]
        # remove_buffers with no name would take out every buffer, so the
        # one name is checked above
        if {abs($next) >= abs($gap) || $lead > $aclk_lead_max || $setup < 0.0} {
            remove_buffers {*}$buffer
            detailed_placement
            estimate_parasitics -placement
            break
        }
        incr added
        set gap $next
    }
} elseif {$aclk_alignment ne "means"} {
    error "aclk_alignment '$aclk_alignment' is neither means nor crossings"
}
$clock_mux setDoNotTouch 1

# Slew limit
# The tree is held to the constraints' clock-path limit here, at SS on
# estimated wires. The estimate reads the clock gates' inputs about 4 ps
# lower than extraction, so the final layout is checked again at every
# corner.
set slew_limits [clock_slew_limits [file join $reports cts_constraints.sdc]]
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

# Spare flops sit on the tree's leaves now, and are held from here on like
# the other spares
check_spares [file join $flow_dir spares_placed.txt] 1
foreach inst [spare_insts] {
    if {[spare_is_flop $inst]} {
        $inst setDoNotTouch 1
    }
}

save_checkpoint 9_cts
