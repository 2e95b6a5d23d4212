# Scan chains reordered along the clock tree's leaves

source [file join [file dirname [info script]] backend.tcl]
load_checkpoint 9_cts
backend_constraints
session_clock_rules
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Chains as the stitching stage recorded them
set record_path [file join $flow_dir scan_chains.txt]
if {![file readable $record_path]} {
    error "no chain record $record_path"
}
set chains {}
set handle [open $record_path]
foreach line [split [read $handle] "\n"] {
    if {[regexp {^chain (\d+) clock (\S+) length (\d+)} $line -> index clock length]} {
        lappend chains [list $index $clock $length]
        set members($index) {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "chain member $name is not in the design"
        }
        lappend members($index) $inst
    } elseif {[string trim $line] ne ""} {
        error "unparsed line in $record_path: $line"
    }
}
close $handle
if {[llength $chains] != $scan_chains_clk + $scan_chains_aclk} {
    error "the record holds [llength $chains] chains, expected [expr {$scan_chains_clk + $scan_chains_aclk}]"
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_arrival {inst} {
    return [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
}

proc link_length {from to} {
    lassign [centre $from] x1 y1
    lassign [centre $to] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

# Links whose two flops hang on one leaf net, and their length in um
proc chain_figures {ordered} {
    global dbu
    set shared 0
    set length 0
    foreach from [lrange $ordered 0 end-1] to [lrange $ordered 1 end] {
        if {[[$from findITerm CLK] getNet] eq [[$to findITerm CLK] getNet]} {
            incr shared
        }
        incr length [link_length $from $to]
    }
    return [list $shared [expr {double($length) / $dbu}]]
}

# Order
# A link between flops on different leaves sees their skew and, beyond the
# branch point, the on-chip derate of both clock paths. Each leaf's flops
# therefore stay together, in rows, and the leaves follow one another from
# the latest clock to the earliest, so that every link between leaves
# captures no later than it launches. Falling-edge flops still lead.
set band [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
proc leaf_order {flops} {
    global band
    set leaves {}
    foreach inst $flops {
        set falling [string match SDFL* [[$inst getMaster] getName]]
        dict lappend leaves [list $falling [[[$inst findITerm CLK] getNet] getName]] $inst
    }
    set keyed {}
    dict for {key group} $leaves {
        set sum 0.0
        foreach inst $group {
            set sum [expr {$sum + [clock_arrival $inst]}]
        }
        lappend keyed [list [expr {![lindex $key 0]}] [expr {-$sum / [llength $group]}] $group]
    }
    set ordered {}
    foreach item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {
        set rows {}
        foreach inst [lindex $item 2] {
            lassign [centre $inst] x y
            set row [expr {int($y / $band)}]
            lappend rows [list $row [expr {$row % 2 ? -$x : $x}] $inst]
        }
        foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $rows]] {
            lappend ordered [lindex $entry 2]
        }
    }
    return $ordered
}

# Restitch
# Each chain keeps its flops, its head net (the scan input's buffer) and its
# output gate; only the links between its flops change.
set record [open [file join $flow_dir scan_chains_ordered.txt] w]
set old_nets {}
foreach chain $chains {
    lassign $chain index clock length
    set flops $members($index)
    set ordered [leaf_order $flops]

    # A reset synchronizer stage never ends a chain
    set last [lindex $ordered end]
    foreach pattern $scan_not_last_patterns {
        if {[string match $pattern [plain_name $last]]} {
            set ordered [linsert [lrange $ordered 0 end-1] 0 $last]
            break
        }
    }

    set gate [$block findInst scan_out_gate_$index]
    if {$gate eq "NULL"} {
        error "chain $index has no output gate scan_out_gate_$index"
    }
    set head [[[lindex $flops 0] findITerm SI] getNet]
    lassign [chain_figures $flops] shared_before length_before
    foreach inst $flops {
        set si [$inst findITerm SI]
        lappend old_nets [$si getNet]
        $si disconnect
    }
    lappend old_nets [[$gate findITerm A] getNet]
    [$gate findITerm A] disconnect

    set previous $head
    foreach inst $ordered {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    [$gate findITerm A] connect $previous

    lassign [chain_figures $ordered] shared_after length_after
    puts [format "Chain %2d: %-5s %5d flops, links within a leaf %5d -> %5d, link length %7.0f -> %7.0f um" \
        $index $clock [llength $ordered] $shared_before $shared_after $length_before $length_after]
    puts $record "chain $index clock $clock length [llength $ordered] in scan_in\[$index\] out scan_out\[$index\]"
    foreach inst $ordered {
        puts $record "  [$inst getName]"
    }
}
close $record

# Repair buffers and inverters that fed only a scan input before are left
# without a load
set removed [remove_dead_gates [lsort -unique $old_nets]]
puts "Gates left without a load and removed: $removed"

check_placement
check_spares [file join $flow_dir spares_placed.txt] 1
save_checkpoint 9_scan_order
