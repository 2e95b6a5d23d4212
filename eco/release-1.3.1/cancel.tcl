# Release 1.3.1 on release 1.3's routed database: CANCEL and CONFIG version 3,
# made from spare cells in metal alone

source [file join [file dirname [info script]] .. flow backend.tcl]
read_db $::env(ECO_START)
backend_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing of the start, on release 1.3's own extraction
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

proc only_from {net patterns} {
    foreach name [support $net] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set matched 1
            }
        }
        if {!$matched} {
            return 0
        }
    }
    return 1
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

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set aclk_reset {u_clkrst.u_reset_sync_aclk.sync_stage*}

# The CTRL write decode
# start_toggle's next state holds an AND5 of the write cycle, byte 0's
# strobe, the three parts of the CTRL word compare and write_data[0]. The
# cancel takes the first four with write_data[1].
set toggle [register {u_regs.start_toggle$*}]
set decode_gate {}
set decode_nets {}
foreach gate [cone_gates [pin_net $toggle D]] {
    if {![string match AND5* [master_of $gate]]} {
        continue
    }
    set others {}
    set data 0
    dict for {pin net} [input_pins $gate] {
        if {[only_from $net [list {u_regs.write_data\[0\]*}]]} {
            incr data
        } elseif {[only_from $net {u_regs.write_word* u_regs.state* u_regs.write_strobe*}]} {
            lappend others $net
        }
    }
    if {$data == 1 && [llength $others] == 4} {
        lappend decode_gate $gate
        set decode_nets $others
    }
}
if {[llength $decode_gate] != 1} {
    error "[llength $decode_gate] AND5 gates decode the CTRL write in start_toggle's cone, expected one"
}

# write_data[1], from the inverter on its flop's QN
set data_flop [register {u_regs.write_data\[1\]$*}]
set data_bit {}
foreach iterm [[pin_net $data_flop QN] getITerms] {
    set gate [$iterm getInst]
    if {[string match INV* [master_of $gate]]} {
        set data_bit [pin_net $gate Y]
    }
}
if {$data_bit eq ""} {
    error "no inverter on write_data\[1\]'s QN"
}

# aclk_rst_sync_n: every net of the synchronizer's buffer tree that carries
# it true, found forward from its last stage (the one with loads beyond the
# next stage) through buffers and inverters
set sync_last {}
foreach inst [$block getInsts] {
    if {[string match $aclk_reset [plain_name $inst]] && [is_register $inst]} {
        set net [pin_net $inst QN]
        if {[llength [$net getITerms]] > 2} {
            lappend sync_last $inst
        }
    }
}
set aclk_reset_nets {}
set frontier {}
foreach inst $sync_last {
    lappend frontier [list [pin_net $inst QN] 0]
}
while {[llength $frontier] > 0} {
    set next {}
    foreach item $frontier {
        lassign $item net polarity
        if {$polarity == 1} {
            lappend aclk_reset_nets $net
        }
        foreach iterm [$net getITerms] {
            set cell [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [master_of $cell]]} {
                set out [pin_net $cell Y]
                lappend next [list $out [expr {[string match INV* [master_of $cell]] ? !$polarity : $polarity}]]
            }
        }
    }
    set frontier $next
}
if {[llength $aclk_reset_nets] == 0} {
    error "no net carries aclk_rst_sync_n true"
}

# start_held's next state
set held [register {u_gather.start_held$*}]
set held_next [pin_net $held D]
expect_master [driver $held_next] AND4* "start_held's D gate"

# CONFIG select
# Of every read word only CONFIG has a bit that depends on the address
# decode alone, so the one input of an OR in rdata[9]'s cone whose support
# is read_word alone is the CONFIG select.
set read_bit8 [register {u_regs.rdata\[8\]$*}]
set read_bit9 [register {u_regs.rdata\[9\]$*}]
set select_uses {}
foreach gate [cone_gates [pin_net $read_bit9 D]] {
    if {![string match OR* [master_of $gate]]} {
        continue
    }
    dict for {pin net} [input_pins $gate] {
        if {[only_from $net {u_regs.read_word*}]} {
            lappend select_uses $net
        }
    }
}
if {[llength $select_uses] != 1} {
    error "[llength $select_uses] candidates for the CONFIG select in rdata\[9\]'s cone, expected one"
}
set config_select [lindex $select_uses 0]
set bit8_value [pin_net $read_bit8 D]

puts "ECO: CTRL decode [join [lmap net $decode_nets {$net getName}] {, }] at [[lindex $decode_gate 0] getName],\
    write_data\[1\] [$data_bit getName], start_held's next state [$held_next getName]"
puts "ECO: CONFIG select [$config_select getName], rdata\[8\]'s value [$bit8_value getName]"

# Spares
# Each is the nearest of its kind to the logic it joins (block
# specification, "Release 1.3.1 ECO"): cluster c27 under the CTRL decode,
# c19 beside start_held and c29 beside rdata[8].
proc spare {name master} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no spare $name"
    }
    expect_master $inst $master "spare"
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        if {[$iterm isOutputSignal] || ![string match spare_*_tie*_net [$net getName]]} {
            error "spare $name is in use: [[$iterm getMTerm] getName] on [$net getName]"
        }
    }
    return $inst
}

set decode_and [spare spare_c27_and4_0 AND4x1_ASAP7_75t_R]
set data_and [spare spare_c27_and2_0 AND2x2_ASAP7_75t_R]
set seen_flop [spare spare_c27_dff_clk_0 SDFHx1_ASAP7_75t_R]
set cancel_nand [spare spare_c27_nand2_0 NAND2x1_ASAP7_75t_R]
set delay_xor [spare spare_c27_xor2_0 XOR2x1_ASAP7_75t_R]
set delay_first [spare spare_c27_inv_0 INVx1_ASAP7_75t_R]
set delay_second [spare spare_c27_inv_1 INVx1_ASAP7_75t_R]
set delay_buf [spare spare_c27_buf_0 BUFx2_ASAP7_75t_R]
set repeater [spare spare_c27_or2_0 OR2x2_ASAP7_75t_R]
set held_and [spare spare_c19_and2_0 AND2x2_ASAP7_75t_R]
set version_ao [spare spare_c29_ao21_0 AO21x1_ASAP7_75t_R]
set used [list $decode_and $data_and $delay_xor $delay_first $delay_second $delay_buf $seen_flop $cancel_nand \
    $repeater $held_and $version_ao]

# The flow keeps every spare and tie net dont_touch. The used ones are
# released for the edit and kept again after it.
set kept_nets {}
foreach inst $used {
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend kept_nets $net
        }
    }
}

# The copy of aclk_rst_sync_n with a pin nearest the AO21
set nearest {}
foreach net $aclk_reset_nets {
    foreach iterm [$net getITerms] {
        set reach [distance [$iterm getInst] $version_ao]
        if {[llength $nearest] == 0 || $reach < [lindex $nearest 0]} {
            set nearest [list $reach $net]
        }
    }
}
set aclk_reset_pos [lindex $nearest 1]
puts [format "ECO: aclk_rst_sync_n from %s, a pin %.2f um from the AO21, of %d copies" \
    [$aclk_reset_pos getName] [expr {[lindex $nearest 0] / double($dbu)}] [llength $aclk_reset_nets]]

# Paths of the change in release 1.3
foreach end [list $held $read_bit8] name {start_held rdata8} {
    set pin [get_pins "[$end getName]/D"]
    report_checks -path_delay max -to $pin -scenes slow -fields {slew cap} -digits 1 \
        > [file join $reports eco_before_${name}_setup.rpt]
    report_checks -path_delay min -to $pin -scenes {fast shift_fast} -fields {slew cap} -digits 1 \
        > [file join $reports eco_before_${name}_hold.rpt]
}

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

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

proc add_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "cannot create net $name"
    }
    return $net
}

set cancel_write [add_net u_regs.cancel_write]
set data_term [add_net u_regs.cancel_data]
set delayed [list [add_net u_regs_bridge.cancel_delay_1] [add_net u_regs_bridge.cancel_delay_2] \
    [add_net u_regs_bridge.cancel_delay_3] [add_net u_regs_bridge.cancel_delay_4]]
set seen_n [add_net u_regs_bridge.cancel_seen_n]
set cancel_n_local [add_net u_regs_bridge.cancel_n_local]
set cancel_n [add_net u_regs_bridge.cancel_n]
set held_next_new [add_net u_gather.start_held_next]
set bit8_new [add_net u_regs.read_value_bit8]

# cancel_write = CTRL write, byte 0, write_data[1]
lassign $decode_nets first second third fourth
connect $data_and A $fourth
connect $data_and B $data_bit
connect $data_and Y $data_term
connect $decode_and A $first
connect $decode_and B $second
connect $decode_and C $third
connect $decode_and D $data_term
connect $decode_and Y $cancel_write

# cancel_seen <= cancel_write; cancel = cancel_write && !cancel_seen
# The aclk write decode reaches the spare flop, on a clk leaf 43 ps later
# than the write registers' aclk leaves at FF, through 37 ps of logic. With
# the 58 ps of inter-clock uncertainty in shift that missed hold by 10.6 ps,
# so D comes through four more spares of the cluster: the XOR2 with B held
# low, both inverters and the buffer.
connect $delay_xor A $cancel_write
connect $delay_xor Y [lindex $delayed 0]
connect $delay_first A [lindex $delayed 0]
connect $delay_first Y [lindex $delayed 1]
connect $delay_second A [lindex $delayed 1]
connect $delay_second Y [lindex $delayed 2]
connect $delay_buf A [lindex $delayed 2]
connect $delay_buf Y [lindex $delayed 3]
connect $seen_flop D [lindex $delayed 3]
connect $seen_flop QN $seen_n
connect $cancel_nand A $cancel_write
connect $cancel_nand B $seen_n
connect $cancel_nand Y $cancel_n_local

# The NAND2 drove the 69 um to start_held at a slew of 490 ps at SS, over
# the kit's 320 ps limit, so the cluster's OR2x2, with B held low, drives it.
connect $repeater A $cancel_n_local
connect $repeater Y $cancel_n

# start_held <= (its release 1.3 next state) && !cancel
connect $held_and A $held_next
connect $held_and B $cancel_n
connect $held_and Y $held_next_new
connect $held D $held_next_new

# CONFIG version 3: bit 8 takes the select while the aclk domain is out of
# reset, as bit 9 does
connect $version_ao A1 $aclk_reset_pos
connect $version_ao A2 $config_select
connect $version_ao B $bit8_value
connect $version_ao Y $bit8_new
connect $read_bit8 D $bit8_new

# Scan
# The spare flop keeps its clock pin on its leaf. It joins the chain at the
# nearest link between two flops of that leaf, so that neither link crosses
# between leaves, and takes the scan enable net of the flop after it.
set leaf [pin_net $seen_flop CLK]
set best {}
foreach iterm [$leaf getITerms] {
    set next_flop [$iterm getInst]
    if {$next_flop eq $seen_flop || ![is_register $next_flop] || [$next_flop findITerm SI] eq "NULL"} {
        continue
    }
    set link [pin_net $next_flop SI]
    if {[llength [$link getBTerms]] > 0} {
        continue
    }
    set previous [driver $link]
    if {![is_register $previous] || [pin_net $previous CLK] ne $leaf} {
        continue
    }
    set cost [expr {[distance $seen_flop $next_flop] + [distance $seen_flop $previous]}]
    if {[llength $best] == 0 || $cost < [lindex $best 0]} {
        set best [list $cost $previous $next_flop $link]
    }
}
if {[llength $best] == 0} {
    error "no scan link between two flops of leaf [$leaf getName]"
}
lassign $best cost previous next_flop link
connect $seen_flop SI $link
connect $seen_flop SE [pin_net $next_flop SE]
connect $next_flop SI $seen_n
puts [format "ECO: %s joins its chain after %s and before %s, on leaf %s, %.2f um of links" \
    [$seen_flop getName] [$previous getName] [$next_flop getName] [$leaf getName] [expr {$cost / double($dbu)}]]

foreach inst $used {
    $inst setDoNotTouch 1
}
foreach net [lsort -unique $kept_nets] {
    $net setDoNotTouch 1
}

# Nets to route again
# Nets that only gained pins keep their wires, and the router adds the
# branches. Nets that lost a pin, whose old branches would end on another
# net's pin, lose their wires.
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

# Estimates of the new wiring
# Half-perimeter of each routed net's pins, and its delay at SS behind an
# x1 spare at 1.25 ps a um (block specification, "Spare cells")
set estimates [open [file join $reports eco_estimates.txt] w]
foreach name $rerouted {
    set net [$block findNet $name]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend xs $x
        lappend ys $y
    }
    set length [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
    puts $estimates [format "%-40s pins %3d  half-perimeter %7.2f um  at 1.25 ps/um %6.1f ps" $name \
        [llength [$net getITerms]] $length [expr {1.25 * $length}]]
}
close $estimates

# The lists of nets to route: all of them, those that keep wires above the
# layer under the straps, which have a pass of their own, and the rest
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

# Register inputs of the change, for the final timing report
set handle [open [file join $flow_dir eco_ends.txt] w]
foreach item [list [list $held D] [list $read_bit8 D] [list $seen_flop D] [list $seen_flop SI] [list $next_flop SI]] {
    lassign $item inst pin
    puts $handle "[$inst getName]/$pin"
}
close $handle

# Record of the edit and the list of used spares for the spare check
set handle [open [file join $reports eco_edit.txt] w]
set used_list [open [file join $flow_dir spares_used.txt] w]
foreach inst $used {
    set box [$inst getBBox]
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial] && [[$iterm getMTerm] getName] ne "CLK"} {
            lappend pins "[[$iterm getMTerm] getName]=[[$iterm getNet] getName]"
        }
    }
    puts $handle [format "used    %-24s %-20s %9.3f %8.3f  %s" [$inst getName] [master_of $inst] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [join $pins " "]]
    puts $used_list [$inst getName]
}
close $used_list
close $handle

# Scan chain report: the spare flop after its predecessor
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
    if {$line eq "  [$previous getName]"} {
        lappend chain_lines "  [$seen_flop getName]"
        regexp {^chain (\d+) clock (\S+) length (\d+) (.*)$} [lindex $chain_lines $header] -> index clock length rest
        lset chain_lines $header "chain $index clock $clock length [expr {$length + 1}] $rest"
        incr inserted
    }
}
if {$inserted != 1} {
    error "[$previous getName] is $inserted times in $::env(ECO_START_SCAN)"
}
set handle [open [file join $flow_dir scan_chains_ordered.txt] w]
puts $handle [join $chain_lines "\n"]
close $handle

write_def [file join $flow_dir eco_edit.def]
