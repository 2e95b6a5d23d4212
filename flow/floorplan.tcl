# Outline, rows, memory row and keep-outs

source [file join [file dirname [info script]] common.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design rcal

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Cell area of the netlist that enters placement: the synthesized cells,
# with every flop that the scan swap replaces counted at its scan twin
set db [ord::get_db]
set synthesized_area 0.0
set cell_area 0.0
set lane_cell_area 0.0
set lanes {}
set memories {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $memory_master} {
        lappend memories $inst
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set synthesized_area [expr {$synthesized_area + $area}]
    if {[is_flop [$master getName]] && ![is_scan_kept $inst]} {
        set twin [$db findMaster [scan_twin [$master getName]]]
        if {$twin eq "NULL"} {
            error "flip-flop [$inst getName] ([$master getName]) has no scan twin in the libraries"
        }
        set area [expr {double([$twin getWidth]) * [$twin getHeight] / $dbu / $dbu}]
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp -- $lane_pattern [plain_name $inst] -> lane]} {
        set lane_cell_area [expr {$lane_cell_area + $area}]
        dict set lanes $lane 1
    }
}
set lane_count [dict size $lanes]
if {[llength $memories] != [llength $memory_row]} {
    error "found [llength $memories] instances of $memory_master, the memory row has [llength $memory_row]"
}
if {$lane_count == 0} {
    error "no cell matches the lane pattern $lane_pattern, so the outline cannot be checked for other lane counts"
}

# Memories with halos
set memory_master_db [[lindex $memories 0] getMaster]
set memory_width [expr {double([$memory_master_db getWidth]) / $dbu}]
set memory_height [expr {double([$memory_master_db getHeight]) / $dbu}]
set pair_width [expr {2 * $memory_width + $channel_width}]
set row_length [expr {[llength $memory_row] / 2 * $pair_width}]
set memory_area [expr {[llength $memory_row] * ($memory_width + $halo_pin_face) * ($memory_height + $halo_south)}]

proc outline_for {cells} {
    global utilization memory_area aspect_ratio spare_area_share
    set area [expr {$cells * (1.0 + $spare_area_share) / $utilization + $memory_area}]
    set height [expr {sqrt($area / $aspect_ratio)}]
    return [list [expr {$aspect_ratio * $height}] $height]
}

# The memory row must fit every lane count, with room for the east column
set lane_area [expr {$lane_cell_area / $lane_count}]
set row_fits 1
puts [format "Memory row %.2f um long, memories with halos %.0f um2" $row_length $memory_area]
puts [format "Cells %.0f um2 synthesized, %.0f um2 after the scan swap, with %d lanes, %.0f um2 a lane" \
    $synthesized_area $cell_area $lane_count $lane_area]
foreach lanes_try $lanes_checked {
    set cells_try [expr {$cell_area + ($lanes_try - $lane_count) * $lane_area}]
    lassign [outline_for $cells_try] width_try height_try
    set east_column [expr {$width_try - $row_length}]
    puts [format "  LANES %d: cells %.0f um2, outline %.1f x %.1f um, east column %.1f um" \
        $lanes_try $cells_try $width_try $height_try $east_column]
    if {$east_column < $east_column_min} {
        set row_fits 0
    }
}
if {!$row_fits} {
    error "the memory row does not fit the outline with an east column of $east_column_min um for every lane count"
}

# Outline on the row and track grids, so that the memories, which stand a
# whole number of M4 tracks below the north edge, keep their M4 pins on track. Of the two heights on the grid
# next to the ideal one, the one closer to the aspect ratio is taken.
lassign [outline_for $cell_area] width height
set area [expr {$cell_area * (1.0 + $spare_area_share) / $utilization + $memory_area}]
set best {}
foreach rounded [list [expr {floor($height / $outline_step_y)}] [expr {ceil($height / $outline_step_y)}]] {
    set try_height [expr {$rounded * $outline_step_y}]
    set try_width [expr {ceil($area / $try_height / $outline_step_x - 1e-9) * $outline_step_x}]
    set miss [expr {abs($try_width / $try_height - $aspect_ratio)}]
    if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $try_width $try_height]
    }
}
lassign $best - width height
puts [format "Outline from the cell area %.3f x %.3f um" $width $height]
if {[llength $outline_frozen] == 2} {
    lassign $outline_frozen width height
    puts [format "Outline frozen at %.3f x %.3f um" $width $height]
}
set free_area [expr {$width * $height - $memory_area}]
puts [format "Outline %.3f x %.3f um, aspect %.3f, utilization %.2f%%" \
    $width $height [expr {$width / $height}] [expr {100.0 * $cell_area / $free_area}]]

initialize_floorplan -die_area [list 0 0 $width $height] \
    -core_area [list 0 0 $width $height] -site $site
source [file join $platform_dir openRoad make_tracks.tcl]
apply_constraints

# Memory row
set memory_y [expr {$height - $north_strip_height - $memory_height}]
set memory_top [expr {$memory_y + $memory_height}]
set blocked {}
set channels {}
foreach role $memory_row {
    lassign [split $role :] kind index
    set pattern [set ${kind}_pattern]
    set found {}
    foreach inst $memories {
        if {[regexp -- $pattern [plain_name $inst] -> number] && $number == $index} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one memory for $role by $pattern, found [llength $found]"
    }
    dict set placed_role $role [lindex $found 0]
}

set position 0
foreach role $memory_row {
    set inst [dict get $placed_role $role]
    set pair [expr {$position / 2}]
    set pair_x [expr {$pair * $pair_width}]
    if {$position % 2 == 0} {
        # West member: mirrored, pins face east into the channel
        set x $pair_x
        set orient MY
        lappend blocked [list $x [expr {$x + $memory_width + $halo_pin_face}]]
        lappend channels [list [expr {$x + $memory_width}] [expr {$x + $memory_width + $channel_width}]]
    } else {
        set x [expr {$pair_x + $memory_width + $channel_width}]
        set orient R0
        lappend blocked [list [expr {$x - $halo_pin_face}] [expr {$x + $memory_width}]]
    }
    place_macro -macro_name [$inst getName] -location [list $x $memory_y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "  %-8s %-40s %-3s at %.3f %.3f" $role [$inst getName] $orient $x $memory_y]
    incr position
}
check_macros

# Rows stop at the halos: the pin-face halos fill the channels, so the
# channels get no rows and therefore no cells or taps. The rows wholly above
# the memories form the north strip and stay whole, except the one at the
# edge: its rail's vias to the M5 straps stood 48 nm from a north pin on M5
# and broke the spacing rule (rcal2, trial layout D).
set blocked_bottom [expr {round(($memory_y - $halo_south) * $dbu)}]
set blocked_top [expr {round($memory_top * $dbu)}]
set die_top [expr {round($height * $dbu)}]
set site_db [[lindex [$block getRows] 0] getSite]
set site_width [$site_db getWidth]
set spans {}
foreach span $blocked {
    lassign $span x1 x2
    lappend spans [list [expr {round($x1 * $dbu)}] [expr {round($x2 * $dbu)}]]
}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $blocked_bottom || ([$box yMin] >= $blocked_top && [$box yMax] < $die_top)} {
        continue
    }
    set pieces [list [list [$box xMin] [$box xMax]]]
    foreach span $spans {
        lassign $span cut_low cut_high
        set kept {}
        foreach piece $pieces {
            lassign $piece low high
            if {$cut_high <= $low || $cut_low >= $high} {
                lappend kept $piece
                continue
            }
            if {$cut_low > $low} { lappend kept [list $low $cut_low] }
            if {$cut_high < $high} { lappend kept [list $cut_high $high] }
        }
        set pieces $kept
    }
    set name [$row getName]
    set y [lindex [$row getOrigin] 1]
    set orient [$row getOrient]
    set origin_x [$box xMin]
    odb::dbRow_destroy $row
    set count 0
    foreach piece $pieces {
        lassign $piece low high
        set first [expr {$origin_x + int(ceil(double($low - $origin_x) / $site_width)) * $site_width}]
        set sites [expr {($high - $first) / $site_width}]
        if {$sites < 1} {
            continue
        }
        odb::dbRow_create $block ${name}_$count $site_db $first $y $orient HORIZONTAL $sites $site_width
        incr count
    }
}

# Soft blockages keep global placement out of the channels as well
foreach channel $channels {
    lassign $channel x1 x2
    create_blockage -region [list $x1 $memory_y $x2 $height] -soft
}

# North strip
# Only the memories' clock buffers and the row's taps stand here, so the
# strip is a fence of its own, and the tap and clock tree stages put their
# cells into its group. A hard blockage would do the same for new cells, but
# the legalizer refuses fixed cells under one.
set north_rows 0
foreach row [$block getRows] {
    if {[[$row getBBox] yMin] >= $blocked_top && [[$row getBBox] xMin] == 0} {
        incr north_rows
    }
}
if {$north_rows == 0} {
    error "no row lies wholly above the memory row, so its clock buffers have no place"
}
set north_region [odb::dbRegion_create $block north_strip]
$north_region setRegionType EXCLUSIVE
odb::dbBox_create $north_region 0 $blocked_top [expr {round($row_length * $dbu)}] [expr {round($height * $dbu)}]
odb::dbGroup_create $north_region north_strip
puts [format "North strip: %.3f um above the memory row, %d rows" [expr {$height - $memory_top}] $north_rows]

# Column corner
# Every net between the strip and the upper column turns the memory row's
# south-east corner, so cells are thinned out next to it where the block
# settings ask for it. The area starts 1 um into the column, east of the
# rows' edge cells, which the tap stage fixes.
if {[llength $column_corner_keepout] == 3} {
    lassign $column_corner_keepout corner_width corner_height corner_density
    set corner_x [expr {$row_length + 1.0}]
    set corner_y [expr {$memory_y - $halo_south}]
    create_blockage -region [list $corner_x $corner_y [expr {$corner_x + $corner_width}] \
        [expr {$corner_y + $corner_height}]] -max_density $corner_density
    puts [format "Column corner: at most %d%% of the rows filled in %.1f x %.1f um from (%.2f %.2f)" \
        $corner_density $corner_width $corner_height $corner_x $corner_y]
}

# Floorplan figures for the run record
set report [open [file join $flow_dir floorplan.rpt] w]
puts $report [format "outline_um %.3f %.3f" $width $height]
puts $report [format "synthesized_area_um2 %.1f" $synthesized_area]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "memory_halo_area_um2 %.1f" $memory_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * $cell_area / $free_area}]]
puts $report [format "lanes %d" $lane_count]
close $report

save_checkpoint 1_floorplan
