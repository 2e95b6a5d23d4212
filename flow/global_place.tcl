# Timing-driven global placement

source [file join [file dirname [info script]] common.tcl]
load_checkpoint 5_scan_swap
apply_constraints $global_place_scan_enable_setup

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

# Exponent registers at their channel mouths
# Each slice's exponent flip-flops load from one bank's read data and feed
# only the lane's exponent registers, so placement drew them towards the lane
# cores, up to 300 um from the bank, and stage 4 of the gather then met timing
# only where the router chose upper layers (design review T1). They and their
# load selects are therefore set under the mouth of the channel that holds
# their read-data pins, in the strip's top rows, and held there through
# global placement, so that its timing-driven buffering sees the short read
# wire and puts the long one behind the flip-flop, in a path that has the
# whole cycle. Legalization then finds them their sites.
proc memory_source {iterm depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set master [[$driver getInst] getMaster]
        if {[$master isBlock]} {
            return $driver
        }
        if {$depth > 0 && ![$master isSequential]} {
            foreach input [[$driver getInst] getITerms] {
                if {[$input isInputSignal] && [$input getSigType] eq "SIGNAL"} {
                    set found [memory_source $input [expr {$depth - 1}]]
                    if {$found ne "NULL"} {
                        return $found
                    }
                }
            }
        }
    }
    return NULL
}

set mouth_depth [expr {round(($halo_south + $exponent_mouth_depth) * $dbu)}]
set mouth_cells {}
set mouth_fill {}
foreach inst [$block getInsts] {
    if {![regexp -- $exponent_register_pattern [plain_name $inst]]} {
        continue
    }
    set data [$inst findITerm D]
    if {$data eq "NULL"} {
        error "exponent register [$inst getName] has no D pin"
    }
    set read_pin [memory_source $data 2]
    if {$read_pin eq "NULL"} {
        error "exponent register [$inst getName] has no memory read data within two cells"
    }
    set memory_box [[$read_pin getInst] getBBox]
    lassign [$read_pin getAvgXY] - pin_x -
    if {$pin_x > ([$memory_box xMin] + [$memory_box xMax]) / 2} {
        set x [expr {$pin_x + round($channel_width / 2 * $dbu)}]
    } else {
        set x [expr {$pin_x - round($channel_width / 2 * $dbu)}]
    }
    set y [expr {[$memory_box yMin] - $mouth_depth}]
    set cells [list $inst]
    foreach iterm [[$data getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set select [$iterm getInst]
            if {![[$select getMaster] isSequential] && [llength [[$data getNet] getITerms]] == 2} {
                lappend cells $select
            }
        }
    }
    # Side by side in a row under the mouth, from its middle outwards
    foreach cell $cells {
        set key [list $x $y]
        if {![dict exists $mouth_fill $key]} {
            dict set mouth_fill $key 0
        }
        set offset [dict get $mouth_fill $key]
        set width [[$cell getMaster] getWidth]
        dict set mouth_fill $key [expr {$offset + $width}]
        set side [expr {[llength $mouth_cells] % 2 ? -1 : 1}]
        $cell setLocation [expr {$x + $side * ($offset / 2) - $width / 2}] $y
        $cell setPlacementStatus FIRM
        lappend mouth_cells $cell
    }
}
if {[llength $mouth_cells] == 0} {
    error "no cell matches the exponent register pattern $exponent_register_pattern"
}
puts "Exponent registers and their load selects held under their channel mouths: [llength $mouth_cells] cells"

global_placement -timing_driven -routability_driven -density $place_density

foreach inst [$core_group getInsts] {
    $core_group removeInst $inst
}
odb::dbGroup_destroy $core_group
odb::dbRegion_destroy $core_region
foreach cell $mouth_cells {
    $cell setPlacementStatus PLACED
}

save_checkpoint 6_global_place
