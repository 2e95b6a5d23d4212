# Swap every flip-flop but the reset synchronizer stages for its scan twin

source [file join [file dirname [info script]] common.tcl]
load_checkpoint 4_taps
apply_constraints

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Each plain flop maps to the scan flop of the same edge, drive and Vt.
# The kit's scan flops have only QN, which matches the plain flops' QN.
proc scan_twin {name} {
    if {[regexp {^DFF([HL])QNx(\d)_(ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
        return SDF${edge}x${drive}_$suffix
    }
    return ""
}

proc is_kept {inst} {
    global scan_keep_patterns
    foreach pattern $scan_keep_patterns {
        if {[string match $pattern [plain_name $inst]]} {
            return 1
        }
    }
    return 0
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(DFF|DHL|DLL)} [$master getName]]} {
        continue
    }
    if {[is_kept $inst]} {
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
    odb::dbInst_destroy $inst
    incr swapped
}
global_connect
puts "Scan swap: $swapped flip-flops swapped, $kept synchronizer stages kept"

save_checkpoint 5_scan_swap
