# Swap every flip-flop but the reset synchronizer stages for its scan twin

source [file join [file dirname [info script]] common.tcl]
load_checkpoint 4_taps
apply_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set dbu [$block getDbUnitsPerMicron]
set swapped 0
set kept 0
set added_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_flop [$master getName]]} {
        continue
    }
    if {[is_scan_kept $inst]} {
        incr kept
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} {
        error "flip-flop [$inst getName] ([$master getName]) has no scan twin"
    }
    set twin_master [$db findMaster $twin]
    if {$twin_master eq "NULL"} {
        error "scan flop $twin is not in the libraries"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename ${name}_plain
    set scan [odb::dbInst_create $block $twin_master $name]
    foreach pin {D CLK QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    set added_area [expr {$added_area + double([$twin_master getWidth] - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    odb::dbInst_destroy $inst
    incr swapped
}
global_connect
puts [format "Scan swap: %d flip-flops swapped, %d synchronizer stages kept, %.1f um2 added" $swapped $kept $added_area]

save_checkpoint 5_scan_swap

# The starting utilization is measured on this netlist
write_def [file join $flow_dir 5_scan_swap.def]
