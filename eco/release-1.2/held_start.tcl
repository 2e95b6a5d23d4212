# Release 1.2 on release 1.1's routed database: the held start

source [file join [file dirname [info script]] .. flow backend.tcl]
read_db $::env(ECO_START)
backend_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing of the start
# Release 1.1's own extraction, so that the report before the edit is the
# one that signed it off
read_spef $::env(ECO_START_SPEF)
report_stage eco_before

# Netlist queries
proc register {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [plain_name $inst]] && [is_register $inst]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] registers match $pattern, expected one"
    }
    return [lindex $found 0]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driving cell"
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc expect_master {inst pattern role} {
    if {![string match $pattern [master_of $inst]]} {
        error "$role [$inst getName] is a [master_of $inst], expected $pattern"
    }
}

# Input pins of a gate, by the net on them
proc input_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            dict set pins [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    return $pins
}

# Register behind a net through buffers and inverters, and whether the net
# carries its state (1) or the complement (0). The kit's scan flops have QN
# only, so a net right at a flop is its complement.
proc source_register {net} {
    set polarity 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set cell [driver $net]
        set master [master_of $cell]
        if {[is_register $cell]} {
            return [list [plain_name $cell] $polarity]
        }
        if {[regexp {^(INV|CKINV)} $master]} {
            set polarity [expr {!$polarity}]
        } elseif {![regexp {^(BUF|HB)} $master]} {
            return [list "" -1]
        }
        set net [pin_net $cell A]
    }
    return [list "" -1]
}

# The input pin of a gate whose net comes from a register's state or complement
proc pin_from {gate pattern polarity} {
    set found {}
    dict for {pin net} [input_pins $gate] {
        lassign [source_register $net] name sense
        if {[string match $pattern $name] && $sense == $polarity} {
            lappend found $pin
        }
    }
    if {[llength $found] != 1} {
        error "[$gate getName]: [llength $found] inputs from $pattern at polarity $polarity"
    }
    return [lindex $found 0]
}

# Registers that a net depends on, through any logic
proc support {net} {
    set seen [dict create]
    set registers {}
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach item $frontier {
            if {[dict exists $seen [$item getName]]} {
                continue
            }
            dict set seen [$item getName] 1
            if {[llength [$item getBTerms]] > 0} {
                lappend registers "port:[[lindex [$item getBTerms] 0] getName]"
                continue
            }
            set cell [driver $item]
            if {[is_register $cell]} {
                lappend registers [plain_name $cell]
                continue
            }
            dict for {pin input} [input_pins $cell] {
                lappend next $input
            }
        }
        set frontier $next
    }
    return [lsort -unique $registers]
}

# Gates of the combinational cone in front of a register input
proc cone_gates {net} {
    set gates {}
    set seen [dict create]
    set frontier [list $net]
    while {[llength $frontier] > 0} {
        set next {}
        foreach item $frontier {
            if {[dict exists $seen [$item getName]] || [llength [$item getBTerms]] > 0} {
                continue
            }
            dict set seen [$item getName] 1
            set cell [driver $item]
            if {[is_register $cell]} {
                continue
            }
            lappend gates $cell
            dict for {pin input} [input_pins $cell] {
                lappend next $input
            }
        }
        set frontier $next
    }
    return $gates
}

# Registers of the change
set start [register {u_regs_bridge.start$*}]
set accepted [register {u_gather.start_accepted$*}]
set refused [register {u_gather.start_refused$*}]
set running [register {u_gather.running$*}]
set swap_pending [register {u_coef.swap_pending$*}]
set status_held [register {u_regs_bridge.status\[5\]$*}]
set reset_clk {u_clkrst.u_reset_sync_clk.sync_stage*}
set reset_aclk {u_clkrst.u_reset_sync_aclk.sync_stage*}
set start_n [pin_net $start QN]

# Accept
# start_accepted takes NOR(!accept, !rst_sync_n), and !accept is an OR4 of
# !start, !sounding_complete, running and swap_pending. Every other use of
# accept in gather hangs on these two nets.
set accept_d [driver [pin_net $accepted D]]
expect_master $accept_d NOR2* "start_accepted's D gate"
set not_reset_pin [pin_from $accept_d $reset_clk 0]
set not_reset [pin_net $accept_d $not_reset_pin]
set not_accept [pin_net $accept_d [expr {$not_reset_pin eq "A" ? "B" : "A"}]]
set accept_gate [driver $not_accept]
expect_master $accept_gate OR4* "the accept gate"
set accept_start_pin [pin_from $accept_gate {u_regs_bridge.start$*} 0]
set running_pos [pin_net $accept_gate [pin_from $accept_gate {u_gather.running$*} 1]]
set swap_pos [pin_net $accept_gate [pin_from $accept_gate {u_coef.swap_pending$*} 1]]
set complete_inverter [driver [pin_net $accept_gate [pin_from $accept_gate {u_ingest.sounding_complete$*} 0]]]
expect_master $complete_inverter INV* "the sounding_complete inverter"
set complete_pos [pin_net $complete_inverter A]

# Refused
# start_refused takes AND3(!accept, start, rst_sync_n), with start from an
# inverter of the start flop's QN.
set refused_d [driver [pin_net $refused D]]
expect_master $refused_d AND3* "start_refused's D gate"
set refused_accept_pin {}
set refused_start_pin {}
set refused_reset_pin {}
dict for {pin net} [input_pins $refused_d] {
    if {$net eq $not_accept} {
        set refused_accept_pin $pin
    } elseif {[source_register $net] eq [list [plain_name $start] 1]} {
        set refused_start_pin $pin
    } elseif {[string match $reset_clk [lindex [source_register $net] 0]] && [lindex [source_register $net] 1] == 1} {
        set refused_reset_pin $pin
    }
}
if {$refused_accept_pin eq "" || $refused_start_pin eq "" || $refused_reset_pin eq ""} {
    error "start_refused's D gate is not AND3(!accept, start, rst_sync_n)"
}
set start_inverter [driver [pin_net $refused_d $refused_start_pin]]
expect_master $start_inverter INV* "the start inverter"
if {[pin_net $start_inverter A] ne $start_n} {
    error "the start inverter [$start_inverter getName] is not fed by the start flop"
}
set reset_pos [pin_net $refused_d $refused_reset_pin]

# Busy, from the NOR2 of running and swap_pending that feeds the bridge
set not_busy {}
foreach iterm [$running_pos getITerms] {
    set gate [$iterm getInst]
    if {[string match NOR2* [master_of $gate]]} {
        set nets [dict values [input_pins $gate]]
        if {[lsearch -exact $nets $swap_pos] >= 0} {
            set not_busy [pin_net $gate Y]
        }
    }
}
if {$not_busy eq ""} {
    error "no NOR2 of running and swap_pending"
}

# aclk_rst_sync_n in the clk domain, from the gate that stops the start pulse
# while the aclk domain is in reset
set start_d [pin_net $start D]
while {[regexp {^(BUF|HB)} [master_of [driver $start_d]]]} {
    set start_d [pin_net [driver $start_d] A]
}
set start_gate [driver $start_d]
set aclk_reset_pos [pin_net $start_gate [pin_from $start_gate $reset_aclk 1]]
set aclk_inverter [driver $aclk_reset_pos]
expect_master $aclk_inverter INV* "aclk_rst_sync_n's driver"
set aclk_reset_neg [pin_net $aclk_inverter A]

# status[5] is tied low in release 1.1
set status_tie [driver [pin_net $status_held D]]
expect_master $status_tie TIELO* "status[5]'s driver"
set tie_net [pin_net $status_held D]

# CONFIG version
# The version byte moves from 1 to 2. Every read word but CONFIG has data
# behind its select, so the one term of rdata[8]'s cone that depends on the
# address decode alone and enters an OR is the CONFIG select. Bit 8 drops
# it, and bit 9 gets it through a new OR2 into its last OR.
set read_bit8 [register {u_regs.rdata\[8\]$*}]
set read_bit9 [register {u_regs.rdata\[9\]$*}]
set select_uses {}
foreach gate [cone_gates [pin_net $read_bit8 D]] {
    if {![string match OR* [master_of $gate]]} {
        continue
    }
    dict for {pin net} [input_pins $gate] {
        set decode 1
        foreach name [support $net] {
            if {![string match {u_regs.read_word*} $name]} {
                set decode 0
            }
        }
        if {$decode} {
            lappend select_uses [list $gate $pin $net]
        }
    }
}
if {[llength $select_uses] != 1} {
    error "[llength $select_uses] candidates for the CONFIG select in rdata\[8\]'s cone, expected one"
}
lassign [lindex $select_uses 0] bit8_gate bit8_pin config_select
set bit9_gate [driver [pin_net $read_bit9 D]]
expect_master $bit9_gate OA21* "rdata\[9\]'s D gate"
set bit9_term [pin_net $bit9_gate A2]

puts "ECO: accept [$accept_gate getName]/$accept_start_pin, refused [$refused_d getName]/$refused_accept_pin,\
    start inverter [$start_inverter getName], !busy [$not_busy getName], rst_sync_n [$reset_pos getName],\
    !rst_sync_n [$not_reset getName], aclk_rst_sync_n [$aclk_reset_pos getName], its complement\
    [$aclk_reset_neg getName], sounding_complete [$complete_pos getName]"
puts "ECO: CONFIG select [$config_select getName] at [$bit8_gate getName]/$bit8_pin, bit 9 at [$bit9_gate getName]/A2,\
    status\[5\] tie [$status_tie getName]"

# Nets and their pins before the edit, to find the ones to route again
proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set names {}
        foreach iterm [$net getITerms] {
            lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
        dict set pins [$net getName] [lsort $names]
    }
    return $pins
}
set pins_before [net_pins]

# New cells and nets
proc add_cell {master name} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    if {$cell eq "NULL"} {
        error "cannot create $name ($master)"
    }
    return $cell
}

proc add_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

set held [add_cell SDFHx1_ASAP7_75t_R {u_gather.start_held$_SDFF_PP0_}]
set none [add_cell OA21x2_ASAP7_75t_R u_gather.held_start_none]
set busy [add_cell INVx1_ASAP7_75t_R u_gather.held_start_busy]
set refuse [add_cell OAI22x1_ASAP7_75t_R u_gather.held_start_refuse]
set hold_next [add_cell AND4x1_ASAP7_75t_R u_gather.held_start_next]
set status_next [add_cell NOR2x1_ASAP7_75t_R u_regs_bridge.held_start_status]
set version [add_cell OR2x2_ASAP7_75t_R u_regs.held_start_version]
set new_cells [list $held $none $busy $refuse $hold_next $status_next $version]

# Net names differ from cell names, which a netlist reader may refuse
set held_n [add_net u_gather.start_held_n]
set none_net [add_net u_gather.start_none]
set busy_net [add_net u_gather.busy]
set refuse_net [add_net u_gather.refuse_term]
set next_net [add_net u_gather.start_held_next]
set status_net [add_net u_regs_bridge.status_held_next]
set version_net [add_net u_regs.version_bit9]

# start_held <= rst_sync_n && aclk_rst_sync_n && busy
#               && (start || start_held && aclk_rst_sync_n)
connect $held D $next_net
connect $held QN $held_n
connect $none A1 $held_n
connect $none A2 $aclk_reset_neg
connect $none B $start_n
connect $none Y $none_net
connect $busy A $not_busy
connect $busy Y $busy_net
connect $hold_next A $reset_pos
connect $hold_next B $aclk_reset_pos
connect $hold_next C [pin_net $start_inverter Y]
connect $hold_next D $busy_net
connect $hold_next Y $next_net

# accept = (start || start_held && aclk_rst_sync_n) && !busy && sounding_complete:
# the OR4 takes the complement of the first term, and the start inverter
# turns that back for the refusal and the next state
connect $accept_gate $accept_start_pin $none_net
connect $start_inverter A $none_net

# start_refused <= rst_sync_n && (start || start_held && aclk_rst_sync_n)
#                  && (start && start_held || !busy && !sounding_complete)
connect $refuse A1 $start_n
connect $refuse A2 $held_n
connect $refuse B1 $busy_net
connect $refuse B2 $complete_pos
connect $refuse Y $refuse_net
connect $refused_d $refused_accept_pin $refuse_net

# STATUS bit 5
connect $status_next A $not_reset
connect $status_next B $held_n
connect $status_next Y $status_net
connect $status_held D $status_net

# CONFIG version 2: bit 8 drops the select and takes the tie that status[5]
# gave up, so that no cell of release 1.1 is left without a load
connect $bit8_gate $bit8_pin $tie_net
connect $version A $config_select
connect $version B $bit9_term
connect $version Y $version_net
connect $bit9_gate A2 $version_net

# Scan
# The new flop follows the start flop in its chain
set successor {}
foreach iterm [$start_n getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [$iterm getInst] ne $held} {
        set successor [$iterm getInst]
    }
}
if {$successor eq ""} {
    error "the start flop drives no scan input"
}
connect $held SI $start_n
connect $successor SI $held_n

# Nets to route again
# Nets that only gained pins keep their wires, and the router adds the
# branches. Nets that lost a pin, whose old branches would end on another
# net's pin, lose their wires, before the new cells are placed, so that
# those wires leave room for them.
set pins_after [net_pins]
set rerouted {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        set net [$block findNet $name]
        set lost 0
        if {[dict exists $pins_before $name]} {
            foreach pin [dict get $pins_before $name] {
                if {[lsearch -exact $pins $pin] < 0} {
                    set lost 1
                }
            }
        }
        if {$lost && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        lappend rerouted $name
    }
}

# Placement
# Each new cell takes free sites next to the cells it joins: a run of
# filler cells of its own threshold voltage in one row, nearest to the mean
# of its neighbours. Those fillers go, every other cell stays, and the sites
# left over at the run's ends are filled again afterwards.
set fill_flavour R
set rows {}
foreach row [$block getRows] {
    set origin [$row getOrigin]
    dict set rows [lindex $origin 1] $row
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Placed cells of each row, by the row's lower edge, as {x1 x2 cell}
set row_cells [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [expr {[$box yMin] - [$box yMin] % $row_height}]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend row_cells $y [list [$box xMin] [$box xMax] $inst]
    }
}

proc occupants {y} {
    global row_cells
    if {![dict exists $row_cells $y]} {
        return {}
    }
    return [lsort -integer -index 0 [dict get $row_cells $y]]
}

# Runs of fillers of one flavour in a row, as {start end {fillers}}
proc filler_runs {y} {
    global fill_flavour
    set runs {}
    set current {}
    foreach item [occupants $y] {
        lassign $item x1 x2 inst
        if {[string match FILLER*_ASAP7_75t_$fill_flavour [master_of $inst]]} {
            if {[llength $current] > 0 && [lindex $current 1] == $x1} {
                lset current 1 $x2
                set fillers [lindex $current 2]
                lappend fillers $inst
                lset current 2 $fillers
            } else {
                if {[llength $current] > 0} {
                    lappend runs $current
                }
                set current [list $x1 $x2 [list $inst]]
            }
        } elseif {[llength $current] > 0} {
            lappend runs $current
            set current {}
        }
    }
    if {[llength $current] > 0} {
        lappend runs $current
    }
    return $runs
}

proc neighbour_centre {cell} {
    set xs {}
    set ys {}
    foreach iterm [$cell getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 12} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst ne $cell && [$inst isPlaced]} {
                set box [$inst getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
    if {[llength $xs] == 0} {
        error "[$cell getName] has no placed neighbour"
    }
    return [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}

# Signal wiring on the cells' own layers near the new cells, as
# {layer xmin ymin xmax ymax}. A new cell goes only where none of it comes
# within spacing of its pins and obstructions, so that no wire has to move
# for it: the flop has pins and obstructions on M2 across its width.
set cell_layers {M1 M2}
proc wiring_in {x1 y1 x2 y2} {
    global block cell_layers
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape xMax] < $x1 || [$shape xMin] > $x2 || [$shape yMax] < $y1 || [$shape yMin] > $y2} {
                continue
            }
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
            } else {
                set layers [list [[$shape getTechLayer] getName]]
            }
            foreach layer $layers {
                if {[lsearch -exact $cell_layers $layer] >= 0} {
                    lappend found [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }
    return $found
}

# Extent of a master's pins and obstructions on each of those layers, as
# {layer ylow yhigh} across the cell's width, widened by the layer's spacing
proc master_extents {master} {
    global cell_layers
    set tech [[ord::get_db] getTech]
    set boxes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    lappend boxes {*}[$master getObstructions]
    set extents {}
    foreach layer $cell_layers {
        set low {}
        set high {}
        foreach box $boxes {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
                set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
                set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
            }
        }
        if {$low ne ""} {
            set spacing [[$tech findLayer $layer] getSpacing]
            lappend extents [list $layer [expr {$low - $spacing}] [expr {$high + $spacing}] $spacing]
        }
    }
    return $extents
}

proc collides {master x y orient wiring} {
    set height [$master getHeight]
    set width [$master getWidth]
    foreach extent [master_extents $master] {
        lassign $extent layer low high spacing
        if {$orient eq "FS"} {
            lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
        }
        set x1 [expr {$x - $spacing}]
        set x2 [expr {$x + $width + $spacing}]
        set y1 [expr {$y + $low}]
        set y2 [expr {$y + $high}]
        foreach item $wiring {
            lassign $item shape_layer sx1 sy1 sx2 sy2
            if {$shape_layer eq $layer && $sx1 < $x2 && $x1 < $sx2 && $sy1 < $y2 && $y1 < $sy2} {
                return 1
            }
        }
    }
    return 0
}

set removed_fillers {}
proc place_beside {cell wiring} {
    global rows row_height removed_fillers row_cells
    set master [$cell getMaster]
    set width [$master getWidth]
    lassign [neighbour_centre $cell] target_x target_y
    set candidates {}
    foreach y [dict keys $rows] {
        set row_distance [expr {abs($y + $row_height / 2 - $target_y)}]
        if {$row_distance > 20 * $row_height} {
            continue
        }
        set row [dict get $rows $y]
        set site [[$row getSite] getWidth]
        foreach run [filler_runs $y] {
            lassign $run start end fillers
            # Starts on a filler's edge, so that fewer fillers are cut, and
            # flush with the run's end
            set starts {}
            for {set x $start} {$x + $width <= $end} {incr x [expr {2 * $site}]} {
                lappend starts $x
            }
            if {$end - $width >= $start} {
                lappend starts [expr {$end - $width}]
            }
            foreach x $starts {
                set cost [expr {abs($x + $width / 2 - $target_x) + $row_distance}]
                if {$cost < 30000} {
                    lappend candidates [list $cost $x $y $row $fillers]
                }
            }
        }
    }
    set best {}
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate cost x y row fillers
        if {![collides $master $x $y [$row getOrient] $wiring]} {
            set best $candidate
            break
        }
    }
    if {[llength $best] == 0} {
        error "no free sites for [$cell getName] within 30 um of ([expr {$target_x / 1000.0}], [expr {$target_y / 1000.0}])"
    }
    lassign $best cost x y row fillers
    set kept {}
    foreach item [dict get $row_cells $y] {
        set inst [lindex $item 2]
        if {[lsearch -exact $fillers $inst] >= 0 && [lindex $item 1] > $x && [lindex $item 0] < $x + $width} {
            lappend removed_fillers [$inst getName]
            odb::dbInst_destroy $inst
        } else {
            lappend kept $item
        }
    }
    lappend kept [list $x [expr {$x + $width}] $cell]
    dict set row_cells $y $kept
    $cell setOrient [$row getOrient]
    $cell setLocation $x $y
    $cell setPlacementStatus PLACED
    puts [format "ECO: %s (%s) at (%.3f, %.3f), %.2f um from its neighbours' centre" [$cell getName] \
        [master_of $cell] [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$cost / 1000.0}]]
}

set targets {}
foreach cell $new_cells {
    catch {lappend targets [neighbour_centre $cell]}
}
set xs [lmap target $targets {lindex $target 0}]
set ys [lmap target $targets {lindex $target 1}]
set margin [expr {40 * $dbu}]
set wiring [wiring_in [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
puts "ECO: [llength $wiring] wire shapes on [join $cell_layers {, }] near the new cells"

foreach cell $new_cells {
    place_beside $cell $wiring
}

# Clock and scan enable
# The new flop hangs on the leaf of the clk tree, behind no clock gate, that
# clocks the register nearest to it, and takes that register's scan enable
# net. On the start flop's leaf, 9 um away, the extra wire made the leaf's
# other registers 1.6 ps later and cut their hold margin.
proc ungated_leaf {net port} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq $port}]
        }
        set cell [driver $net]
        if {![regexp {^(BUF|INV|CKINV)} [master_of $cell]]} {
            return 0
        }
        set net [pin_net $cell A]
    }
    return 0
}

set held_box [$held getBBox]
set held_x [expr {([$held_box xMin] + [$held_box xMax]) / 2}]
set held_y [expr {([$held_box yMin] + [$held_box yMax]) / 2}]
set nearest {}
dict for {y items} $row_cells {
    if {abs($y - $held_y) > 10 * $dbu} {
        continue
    }
    foreach item $items {
        set inst [lindex $item 2]
        if {$inst eq $held || ![is_register $inst] || [$inst findITerm SE] eq "NULL"} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $held_x) + abs(([$box yMin] + [$box yMax]) / 2 - $held_y)}]
        if {$distance > 10 * $dbu || ([llength $nearest] > 0 && $distance >= [lindex $nearest 0])} {
            continue
        }
        if {[ungated_leaf [pin_net $inst CLK] $scan_clock_main]} {
            set nearest [list $distance $inst]
        }
    }
}
if {[llength $nearest] == 0} {
    error "no register on an ungated $scan_clock_main leaf within 10 um of the new flop"
}
set clock_neighbour [lindex $nearest 1]
foreach pin {CLK SE} {
    set net [pin_net $clock_neighbour $pin]
    connect $held $pin $net
    if {[lsearch -exact $rerouted [$net getName]] < 0} {
        lappend rerouted [$net getName]
    }
}
puts [format "ECO: the new flop's clock and scan enable come from %s, %.2f um away: %s, %s" \
    [$clock_neighbour getName] [expr {[lindex $nearest 0] / 1000.0}] \
    [[pin_net $held CLK] getName] [[pin_net $held SE] getName]]

# The lists of nets to route: all of them, those that keep wires above the
# layer under the straps, which have a pass of their own, and the rest,
# which are routed below the straps
set tech [[ord::get_db] getTech]
set low_level [[$tech findLayer $::env(ECO_LOW_TOP)] getRoutingLevel]
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set high_nets {}
set low_nets {}
foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    set high 0
    if {$wire ne "NULL"} {
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] > $low_level} {
                set high 1
            }
        }
    }
    if {$high} {
        lappend high_nets $name
    } else {
        lappend low_nets $name
    }
}
puts "ECO: [llength $rerouted] nets to route; with wires above $::env(ECO_LOW_TOP): [join $high_nets {, }];\
    below it: [join $low_nets {, }]"
foreach {file names} [list eco_nets.txt $rerouted eco_nets_high.txt $high_nets eco_nets_low.txt $low_nets] {
    set handle [open [file join $flow_dir $file] w]
    puts $handle [join $names "\n"]
    close $handle
}

# Fill
set fillers {}
foreach vt $cell_vts {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement -prefix FILLER_ECO_ $fillers
global_connect
check_placement -verbose

# Record of the edit
set handle [open [file join $reports eco_edit.txt] w]
foreach cell $new_cells {
    set box [$cell getBBox]
    puts $handle [format "added   %-40s %-22s %9.3f %8.3f" [$cell getName] [master_of $cell] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
foreach inst [$block getInsts] {
    if {[string match FILLER_ECO_* [$inst getName]]} {
        set box [$inst getBBox]
        puts $handle [format "added   %-40s %-22s %9.3f %8.3f" [$inst getName] [master_of $inst] \
            [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
    }
}
foreach name $removed_fillers {
    puts $handle "removed $name"
}
close $handle

# Scan chain report: the new flop after the start flop
set handle [open $::env(ECO_START_SCAN)]
set lines [split [string trimright [read $handle] "\n"] "\n"]
close $handle
set chain_lines {}
set header -1
set inserted 0
foreach line $lines {
    if {[regexp {^chain \d+ } $line]} {
        set header [llength $chain_lines]
    }
    lappend chain_lines $line
    if {$line eq "  [$start getName]"} {
        lappend chain_lines "  [$held getName]"
        regexp {^chain (\d+) clock (\S+) length (\d+) (.*)$} [lindex $chain_lines $header] -> index clock length rest
        lset chain_lines $header "chain $index clock $clock length [expr {$length + 1}] $rest"
        incr inserted
    }
}
if {$inserted != 1} {
    error "the start flop is $inserted times in $::env(ECO_START_SCAN)"
}
set handle [open [file join $flow_dir scan_chains_ordered.txt] w]
puts $handle [join $chain_lines "\n"]
close $handle

write_def [file join $flow_dir eco_edit.def]
