# Timing-driven global placement

source [file join [file dirname [info script]] common.tcl]
load_checkpoint 5_scan_swap
apply_constraints

# Lane core guide
# The lane core belongs in the east column and the strip's east end (the
# specification's unit placement). Placed by its connections alone it settled
# there in runs route-2 to route-4, but after a renaming of registers it
# spread along the strip with the smoother and apply in the column, which
# overflowed global routing by 130 tracks (run route-5). The core is
# therefore held in that area during global placement and released after it,
# so that repair and legalisation treat its cells like any other.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set column_x [$die xMin]
set strip_top [$die yMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        set column_x [expr {max($column_x, [$box xMax])}]
        set strip_top [expr {min($strip_top, [$box yMin])}]
    }
}
set core_region [odb::dbRegion_create $block lane_core_guide]
$core_region setRegionType INCLUSIVE
odb::dbBox_create $core_region $column_x [$die yMin] [$die xMax] [$die yMax]
if {$core_guide_strip > 0} {
    odb::dbBox_create $core_region [expr {$column_x - round($core_guide_strip * $dbu)}] [$die yMin] $column_x $strip_top
}
set core_group [odb::dbGroup_create $core_region lane_core_guide]

# Synthesis keeps the lane's border but not the core's, so only the core's
# registers carry its name. The logic that feeds nothing but them joins
# them, found backwards from the registers.
proc feeds_only {inst members} {
    upvar $members inside
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
            return 0
        }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} {
                continue
            }
            if {![info exists inside([[$load getInst] getName])]} {
                return 0
            }
            incr loads
        }
    }
    return [expr {$loads > 0}]
}

array set core_cells {}
set pending {}
foreach inst [$block getInsts] {
    if {[string match {*u_lane.u_core.*} [$inst getName]]} {
        set core_cells([$inst getName]) 1
        lappend pending $inst
    }
}
set registers [llength $pending]
while {[llength $pending] > 0} {
    set inst [lindex $pending end]
    set pending [lreplace $pending end end]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] ne "SIGNAL"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set source [$driver getInst]
            set name [$source getName]
            if {[info exists core_cells($name)] || [[$source getMaster] isSequential]
                    || [[$source getMaster] getType] ne "CORE"} {
                continue
            }
            if {[feeds_only $source core_cells]} {
                set core_cells($name) 1
                lappend pending $source
            }
        }
    }
}
foreach name [array names core_cells] {
    $core_group addInst [$block findInst $name]
}
puts "Lane core guide: [array size core_cells] cells ($registers registers) in the east column and the last [format %.0f $core_guide_strip] um of the strip"

global_placement -timing_driven -routability_driven -density $place_density

foreach inst [$core_group getInsts] {
    $core_group removeInst $inst
}
odb::dbGroup_destroy $core_group
odb::dbRegion_destroy $core_region

save_checkpoint 6_global_place
