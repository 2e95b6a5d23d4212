# Scan chains stitched by location after the first global placement

source [file join [file dirname [info script]] common.tcl]
load_checkpoint 6_global_place
apply_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order flops in bands from south to north, alternating west and east,
# with falling-edge flops ahead of rising-edge ones
proc serpentine {flops band} {
    set keyed {}
    foreach inst $flops {
        lassign [centre $inst] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        set falling [string match SDFL* [[$inst getMaster] getName]]
        lappend keyed [list [expr {!$falling}] $row $along $inst]
    }
    # lsort is stable, so sorting by the minor keys first gives the order
    set ordered [lsort -integer -index 2 $keyed]
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    set result {}
    foreach item $ordered {
        lappend result [lindex $item 3]
    }
    return $result
}

# Scan flops by clock
set domains {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_port $inst]
    if {$clock ne $scan_clock_main && $clock ne $scan_clock_other} {
        error "scan flop [$inst getName] is clocked from '$clock', which is neither $scan_clock_main nor $scan_clock_other"
    }
    dict lappend domains $clock $inst
}
foreach clock [list $scan_clock_main $scan_clock_other] {
    if {![dict exists $domains $clock]} {
        error "no scan flop is clocked by $clock"
    }
}

# Balanced slices of the main clock's flops, west to east
set main_flops {}
foreach inst [dict get $domains $scan_clock_main] {
    lappend main_flops [list [lindex [centre $inst] 0] $inst]
}
set main_flops [lsort -integer -index 0 $main_flops]
set total [llength $main_flops]
set chains {}
for {set chain 0} {$chain < $scan_chains_clk} {incr chain} {
    set first [expr {$chain * $total / $scan_chains_clk}]
    set last [expr {($chain + 1) * $total / $scan_chains_clk - 1}]
    set members {}
    foreach item [lrange $main_flops $first $last] {
        lappend members [lindex $item 1]
    }
    lappend chains [list $scan_clock_main $members]
}
lappend chains [list $scan_clock_other [dict get $domains $scan_clock_other]]
if {[llength $chains] != $scan_chains_clk + $scan_chains_aclk} {
    error "stitched [llength $chains] chains, expected [expr {$scan_chains_clk + $scan_chains_aclk}]"
}

# Stitch: scan_in to the first SI, each QN to the next SI, and the last QN
# through an AND with test_mode to scan_out
set test_mode [[$block findBTerm test_mode] getNet]
set gate_master [$db findMaster $scan_gate_master]
set band [expr {5 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
file mkdir [file join $flow_dir reports]
set record [open [file join $flow_dir scan_chains.txt] w]
set index 0
set dead_gates 0
foreach chain $chains {
    lassign $chain clock members
    set ordered [serpentine $members $band]

    # A reset synchronizer stage never ends a chain
    set last [lindex $ordered end]
    foreach pattern $scan_not_last_patterns {
        if {[string match $pattern [plain_name $last]]} {
            set ordered [linsert [lrange $ordered 0 end-1] 0 $last]
            break
        }
    }
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        error "scan ports of chain $index are missing"
    }

    set previous [$in_port getNet]
    foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$output getNet]
    }

    # Free the output port from its tie cell and drive it from the gate
    set out_net [$out_port getNet]
    if {[llength [$out_net getBTerms]] > 1} {
        $out_port disconnect
        set out_net [odb::dbNet_create $block "scan_out_$index"]
        $out_port connect $out_net
    }
    set tie_drivers {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend tie_drivers [$iterm getInst]
            $iterm disconnect
        }
    }
    foreach driver $tie_drivers {
        set inputs [dead_gate_inputs $driver]
        if {$inputs ne "kept"} {
            incr dead_gates
            incr dead_gates [remove_dead_gates $inputs]
        }
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode
    [$gate findITerm Y] connect $out_net
    set pin_box [[lindex [$out_port getBPins] 0] getBBox]
    set die [$block getDieArea]
    set gate_x [expr {min([$pin_box xMin], [$die xMax] - [$gate_master getWidth])}]
    set gate_y [expr {min([$pin_box yMin], [$die yMax] - [$gate_master getHeight])}]
    $gate setLocation $gate_x $gate_y
    $gate setPlacementStatus PLACED

    puts $record "chain $index clock $clock length [llength $ordered] in scan_in\[$index\] out scan_out\[$index\]"
    foreach inst $ordered {
        puts $record "  [$inst getName]"
    }
    puts [format "Chain %2d: %-5s %5d flops" $index $clock [llength $ordered]]
    incr index
}
close $record
puts "Output drivers freed from the scan outputs and removed, with what fed only them: $dead_gates"

# Tie cells left without a load
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        odb::dbInst_destroy $inst
    }
}
global_connect
check_constraints [file join $flow_dir reports stitch_unconstrained.rpt]

save_checkpoint 7_scan_stitch
