# Last repairs on the routed database, with an incremental route

source [file join [file dirname [info script]] backend.tcl]
load_checkpoint 12_detail_route
backend_constraints

set block [ord::get_db_block]

proc has_violations {setup_margin hold_margin} {
    foreach scene {slow fast} {
        if {[scene_slack $scene max] < $setup_margin || [scene_slack $scene min] < $hold_margin} {
            return 1
        }
    }
    if {[scene_slack shift_fast min] < $hold_margin} {
        return 1
    }
    return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0}]
}

# Each net as its pins and their places, to find what a repair touched
proc net_signatures {} {
    set signatures {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}

# The routed stage's own extraction, since extracting here would drop the
# router's patches from the database that this stage writes
read_spef [file join $flow_dir 12_detail_route.spef]
report_stage 13_before_eco
set setup_margin 0

# Hold target in ps: the 8 ps that every end keeps at sign-off, plus the
# 9 ps by which this timer can read hold better than sign-off's
set hold_margin 17
set hold_repair_options {}
run_hook eco

set violations_path [file join $reports 13_eco_violations.txt]
if {![has_violations $setup_margin $hold_margin]} {
    puts "ECO: every end meets its margin and no slew or capacitance limit fails; nothing changed"
    file copy -force [file join $reports 12_route_violations.txt] $violations_path
} else {
    set before [net_signatures]
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # Repair on the extracted wires. Every placed cell is locked, so that
    # only new and resized cells move and the rest of the routing stands.
    global_route -start_incremental
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_options
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "LOCKED"
                && (![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName])} {
            $inst setPlacementStatus PLACED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
    }
    check_placement

    # Nets whose pins changed lose their wires and are routed again
    set after [net_signatures]
    set rerouted 0
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr rerouted
        }
    }
    puts "ECO: $rerouted nets to route again"
    global_route -end_incremental
    detailed_route -output_drc [file join $reports 13_eco_drc.rpt] \
        -bottom_routing_layer $routing_layer_min -top_routing_layer $routing_layer_max -verbose 1
    set handle [open $violations_path w]
    puts $handle [drt::detailed_route_num_drvs]
    close $handle
}

check_spares [file join $flow_dir spares_placed.txt] 1
save_checkpoint 13_eco
write_def [file join $flow_dir 13_eco.def]

set spef [file join $flow_dir 13_eco.spef]
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $spef
read_spef $spef
report_stage 13_eco
