# Release 2.2 on release 2.1's routed database: a reset of the clk domain
# alone clears IRQ_STATUS, made from spare cells in metal alone
#
# The register file keeps clk_running, a copy of clk_rst_sync_n taken at
# aclk and cleared by the aclk reset. At the first aclk edge that sees the
# clk reset, clk_reset_entry = clk_running && !clk_rst_sync_n clears the
# status bits, and a new event still sets its bit. In gates, each status
# bit's own state is held back wherever it enters the logic of its next
# state: AND with !clk_reset_entry where that logic takes the state, OR with
# clk_reset_entry where it takes the complement.

source [file join [file dirname [info script]] .. flow backend.tcl]
read_db $::env(ECO_START)
backend_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Timing of the start, on release 2.1's own extraction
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

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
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
    return "NULL"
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

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Register behind a net through buffers and inverters, and whether the net
# carries its state (1) or the complement (0). The kit's flops have QN only,
# so a net right at a flop is its complement.
proc source_register {net} {
    set polarity 0
    for {set depth 0} {$depth < 16} {incr depth} {
        set cell [driver $net]
        if {$cell eq "NULL"} {
            return [list "" -1]
        }
        if {[is_register $cell]} {
            return [list [plain_name $cell] $polarity]
        }
        if {[regexp {^(INV|CKINV)} [master_of $cell]]} {
            set polarity [expr {!$polarity}]
        } elseif {![regexp {^(BUF|HB)} [master_of $cell]]} {
            return [list "" -1]
        }
        set net [pin_net $cell A]
    }
    return [list "" -1]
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
            if {$cell eq "NULL" || [is_register $cell]} {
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

# Register inputs and ports that a gate's output reaches, through any logic
proc reached_ends {gate} {
    set ends {}
    set seen [dict create]
    set frontier [list [output_net $gate]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach bterm [$net getBTerms] {
                lappend ends "port:[$bterm getName]"
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set cell [$iterm getInst]
                if {[is_register $cell]} {
                    lappend ends "[plain_name $cell]/[[$iterm getMTerm] getName]"
                } else {
                    lappend next [output_net $cell]
                }
            }
        }
        set frontier $next
    }
    return [lsort -unique $ends]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance_to {inst x y} {
    lassign [centre $inst] ix iy
    return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# Nets that carry a synchronizer's output true: from its last stage's QN
# forward through buffers and inverters
proc true_copies {stage} {
    set copies {}
    set frontier [list [list [pin_net $stage QN] 0]]
    while {[llength $frontier] > 0} {
        set next {}
        foreach item $frontier {
            lassign $item net polarity
            if {$polarity == 1} {
                lappend copies $net
            }
            foreach iterm [$net getITerms] {
                set cell [$iterm getInst]
                if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [master_of $cell]]} {
                    set flip [string match INV* [master_of $cell]]
                    lappend next [list [pin_net $cell Y] [expr {$flip ? !$polarity : $polarity}]]
                }
            }
        }
        set frontier $next
    }
    if {[llength $copies] == 0} {
        error "no net carries [plain_name $stage]'s output true"
    }
    return $copies
}

# The copy with a pin nearest a point
proc nearest_copy {copies x y} {
    set best {}
    foreach net $copies {
        foreach iterm [$net getITerms] {
            set reach [distance_to [$iterm getInst] $x $y]
            if {[llength $best] == 0 || $reach < [lindex $best 0]} {
                set best [list $reach $net]
            }
        }
    }
    return [lindex $best 1]
}

# The status flops and where their own state enters their next state
# Only a gate whose output reaches its own flop's D and nothing else is
# rewired, so that no other function sees the change.
set status_flops {}
set entries {}
set sum_x 0
set sum_y 0
for {set bit 0} {$bit < 4} {incr bit} {
    set flop [register "u_regs.irq_status\\\[$bit\\\]*"]
    lappend status_flops $flop
    lassign [centre $flop] x y
    incr sum_x $x
    incr sum_y $y
    set own [plain_name $flop]
    set found 0
    foreach gate [cone_gates [pin_net $flop D]] {
        if {[is_repeater $gate]} {
            continue
        }
        dict for {pin net} [input_pins $gate] {
            lassign [source_register $net] source polarity
            if {$source ne $own} {
                continue
            }
            set ends [reached_ends $gate]
            if {$ends ne [list "$own/D"]} {
                error "[$gate getName] takes $own's state and reaches [join $ends {, }], not only its D"
            }
            lappend entries [list $bit $gate $pin $net $polarity]
            incr found
        }
    }
    if {$found == 0} {
        error "$own's state enters no gate of its next state"
    }
}
set centre_x [expr {$sum_x / 4}]
set centre_y [expr {$sum_y / 4}]
foreach entry $entries {
    lassign $entry bit gate pin net polarity
    puts "ECO: irq_status\[$bit\] enters [$gate getName]/$pin ([master_of $gate]) on [$net getName],\
        [expr {$polarity ? {state} : {complement}}]"
}

# Resets
set aclk_stage [register {u_clkrst.u_reset_sync_aclk.sync_stage\[1\]*}]
set clk_stage [register {u_clkrst.u_reset_sync_clk.sync_stage\[1\]*}]
set aclk_reset_copies [true_copies $aclk_stage]
set clk_reset_copies [true_copies $clk_stage]

# Spares
# The gates come from one cluster, the nearest to the status flops that
# holds enough unused spares for every role, and each role takes the
# nearest spare there to the logic it joins. A two-input AND or OR is also
# made from an OA21, AND4, AO21 or AO22 with its inputs paired, and a NOR2
# from an OAI22. The flip-flop is the nearest unused dff_aclk spare.
set spare_pins {
    inv    {A x}
    and2   {A x B y}
    oa21   {A1 x A2 x B y}
    and4   {A x B x C y D y}
    or2    {A x B y}
    ao21   {A1 x A2 x B y}
    ao22   {A1 x A2 x B1 y B2 y}
    nor2   {A x B y}
    oai22  {A1 x A2 y B1 x B2 y}
    buf    {A x}
    dff_aclk {D x}
}
set role_kinds {
    and {and2 oa21 and4}
    or  {or2 ao21 ao22}
    nor {nor2 oai22}
    inv {inv}
    buf {buf}
    flop {dff_aclk}
}

proc spare_free {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] eq "CLK"} {
            continue
        }
        if {[$iterm isOutputSignal] || ![string match spare_*_tie*_net [$net getName]]} {
            return 0
        }
    }
    return 1
}

set spares {}
foreach inst [$block getInsts] {
    if {[regexp {^spare_(c\d+)_(\w+)_\d+$} [$inst getName] -> cluster kind] && [spare_free $inst]} {
        lappend spares [list $inst $kind $cluster]
    }
}
set taken [dict create]

proc take_spare {role x y {only_cluster ""}} {
    global spares taken role_kinds
    set kinds [dict get $role_kinds $role]
    set best {}
    foreach item $spares {
        lassign $item inst kind cluster
        if {[lsearch -exact $kinds $kind] < 0 || [dict exists $taken [$inst getName]]
                || ($only_cluster ne "" && $cluster ne $only_cluster)} {
            continue
        }
        set reach [distance_to $inst $x $y]
        if {[llength $best] == 0 || $reach < [lindex $best 0]} {
            set best [list $reach $inst $kind]
        }
    }
    if {[llength $best] == 0} {
        error "no unused spare for a $role[expr {$only_cluster ne {} ? { in cluster $only_cluster} : {}}]"
    }
    lassign $best reach inst kind
    dict set taken [$inst getName] $kind
    return [list $inst $kind]
}

# Roles of the gates: the flip-flop's AND and the buffer ahead of it, the
# entry's NOR and inverter, and an AND or OR for each distinct net where a
# state enters
set needed [dict create and 1 or 0 nor 1 inv 1 buf 1]
set entry_nets [dict create]
foreach entry $entries {
    lassign $entry bit gate pin net polarity
    if {![dict exists $entry_nets [$net getName]]} {
        dict set entry_nets [$net getName] 1
        dict incr needed [expr {$polarity ? "and" : "or"}]
    }
}
set cluster_spares [dict create]
set cluster_reach [dict create]
foreach item $spares {
    lassign $item inst kind cluster
    dict lappend cluster_spares $cluster $kind
    set reach [distance_to $inst $centre_x $centre_y]
    if {![dict exists $cluster_reach $cluster] || $reach < [dict get $cluster_reach $cluster]} {
        dict set cluster_reach $cluster $reach
    }
}
set gate_cluster ""
foreach {cluster reach} [lsort -stride 2 -index 1 -integer [dict get $cluster_reach]] {
    set enough 1
    dict for {role count} $needed {
        set have 0
        foreach kind [dict get $cluster_spares $cluster] {
            if {[lsearch -exact [dict get $role_kinds $role] $kind] >= 0} {
                incr have
            }
        }
        if {$have < $count} {
            set enough 0
        }
    }
    if {$enough} {
        set gate_cluster $cluster
        break
    }
}
if {$gate_cluster eq ""} {
    error "no cluster holds unused spares for [dict get $needed]"
}
puts [format "ECO: gates from cluster %s, %.2f um from the status flops, for %s" $gate_cluster \
    [expr {[dict get $cluster_reach $gate_cluster] / double($dbu)}] $needed]

# Paths of the change in release 2.1
set path_index 0
foreach flop $status_flops {
    set pin [get_pins "[$flop getName]/D"]
    report_checks -path_delay max -to $pin -scenes slow -fields {slew cap} -digits 1 \
        > [file join $reports eco_before_status${path_index}_setup.rpt]
    report_checks -path_delay min -to $pin -scenes {fast shift_fast} -fields {slew cap} -digits 1 \
        > [file join $reports eco_before_status${path_index}_hold.rpt]
    incr path_index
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

# The flow keeps every spare and tie net dont_touch. The used ones are
# released for the edit and kept again after it.
set used {}
set kept_nets {}
proc use_spare {role x y inputs output} {
    global spare_pins used kept_nets gate_cluster
    lassign [take_spare $role $x $y [expr {$role eq "flop" ? "" : $gate_cluster}]] inst kind
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net isDoNotTouch]} {
            $net setDoNotTouch 0
            lappend kept_nets $net
        }
    }
    lassign $inputs x_net y_net
    foreach {pin operand} [dict get $spare_pins $kind] {
        connect $inst $pin [expr {$operand eq "x" ? $x_net : $y_net}]
    }
    connect $inst [expr {$kind eq "dff_aclk" ? "QN" : "Y"}] $output
    lappend used $inst
    return $inst
}

# clk_running <= aclk_rst_sync_n && clk_rst_sync_n
# clk_rst_sync_n comes from the clk domain. A copy beside the flip-flop
# left rcal2's hold at FF 8.1 ps, a tenth of a picosecond over the margin
# kept for hold, so it reaches the AND through the cluster's buffer.
lassign [take_spare flop $centre_x $centre_y] running_flop
dict unset taken [$running_flop getName]
lassign [centre $running_flop] flop_x flop_y
set running_next [add_net u_regs.clk_running_next]
set running_n [add_net u_regs.clk_running_n]
set clk_reset_delayed [add_net u_regs.clk_reset_delayed]
set flop_aclk_reset [nearest_copy $aclk_reset_copies $flop_x $flop_y]
set flop_clk_reset [nearest_copy $clk_reset_copies $flop_x $flop_y]
use_spare flop $centre_x $centre_y [list $running_next] $running_n
use_spare buf $flop_x $flop_y [list $flop_clk_reset] $clk_reset_delayed
use_spare and $flop_x $flop_y [list $flop_aclk_reset $clk_reset_delayed] $running_next

# clk_reset_entry = !(clk_running_n || clk_rst_sync_n), and its complement
set entry [add_net u_regs.clk_reset_entry]
set entry_n [add_net u_regs.clk_reset_entry_n]
set entry_clk_reset [nearest_copy $clk_reset_copies $centre_x $centre_y]
use_spare nor $centre_x $centre_y [list $running_n $entry_clk_reset] $entry
use_spare inv $centre_x $centre_y [list $entry] $entry_n
puts [format "ECO: clk_running is %s, its next state from %s and %s; the entry takes %s" \
    [$running_flop getName] [$flop_aclk_reset getName] [$flop_clk_reset getName] [$entry_clk_reset getName]]

# Each entry of a status bit's state, held back
set held_nets [dict create]
set ends {}
foreach entry_item $entries {
    lassign $entry_item bit gate pin net polarity
    set key [$net getName]
    if {![dict exists $held_nets $key]} {
        set held [add_net u_regs.irq_status_held_${bit}_[dict size $held_nets]]
        lassign [centre $gate] gate_x gate_y
        if {$polarity} {
            use_spare and $gate_x $gate_y [list $net $entry_n] $held
        } else {
            use_spare or $gate_x $gate_y [list $net $entry] $held
        }
        dict set held_nets $key $held
    }
    connect $gate $pin [dict get $held_nets $key]
}
foreach flop $status_flops {
    lappend ends [list $flop D]
}
lappend ends [list $running_flop D]

# Scan
# The spare flop keeps its clock pin on its leaf. It joins the chain at the
# nearest link between two flops of that leaf, so that neither link crosses
# between leaves, and takes the scan enable net of the flop after it.
set leaf [pin_net $running_flop CLK]
set best {}
foreach iterm [$leaf getITerms] {
    set next_flop [$iterm getInst]
    if {$next_flop eq $running_flop || ![is_register $next_flop] || [$next_flop findITerm SI] eq "NULL"} {
        continue
    }
    set link [pin_net $next_flop SI]
    if {[llength [$link getBTerms]] > 0} {
        continue
    }
    set previous [driver $link]
    if {$previous eq "NULL" || ![is_register $previous] || [pin_net $previous CLK] ne $leaf} {
        continue
    }
    lassign [centre $running_flop] fx fy
    set cost [expr {[distance_to $next_flop $fx $fy] + [distance_to $previous $fx $fy]}]
    if {[llength $best] == 0 || $cost < [lindex $best 0]} {
        set best [list $cost $previous $next_flop $link]
    }
}
if {[llength $best] == 0} {
    error "no scan link between two flops of leaf [$leaf getName]"
}
lassign $best cost previous next_flop link
connect $running_flop SI $link
connect $running_flop SE [pin_net $next_flop SE]
connect $next_flop SI $running_n
lappend ends [list $running_flop SI] [list $next_flop SI]
puts [format "ECO: %s joins its chain after %s and before %s, on leaf %s, %.2f um of links" \
    [$running_flop getName] [$previous getName] [$next_flop getName] [$leaf getName] [expr {$cost / double($dbu)}]]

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
foreach item $ends {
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
        lappend chain_lines "  [$running_flop getName]"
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
