# Spare cell clusters over the logic, for metal-only changes

source [file join [file dirname [info script]] common.tcl]
load_checkpoint 7_scan_stitch

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The sites are laid out to a reach short of the spares' by the margin that
# legalisation may move a cluster's cells
set reach [expr {$spare_reach - $spare_margin}]

# Logic regions
# The strip runs under the memory row and the column east of it, over the
# core's full height. Both end where the rows end, at the memories' halos.
# The rows of the north strip above the memory row hold only taps and the
# memories' clock buffers, and are no logic region.
set core [$block getCoreArea]
set memory_bottom [$core yMax]
set memory_top [$core yMin]
set memory_east [$core xMin]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set memory_bottom [expr {min($memory_bottom, [[$inst getBBox] yMin])}]
        set memory_top [expr {max($memory_top, [[$inst getBBox] yMax])}]
        set memory_east [expr {max($memory_east, [[$inst getBBox] xMax])}]
    }
}
set strip_top [$core yMin]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $memory_bottom && [$box xMin] < $memory_east} {
        set strip_top [expr {max($strip_top, [$box yMax])}]
    }
}
set column_x [$core xMax]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $strip_top && !([$box yMin] >= $memory_top && [$box xMin] < $memory_east)} {
        set column_x [expr {min($column_x, [$box xMin])}]
    }
}
if {$strip_top <= [$core yMin] || $column_x >= [$core xMax]} {
    error "no rows under the memories or east of them"
}
proc um {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}
set regions [list \
    [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um $strip_top]] \
    [list [um $column_x] [um $strip_top] [um [$core xMax]] [um [$core yMax]]]]

# Staggered grid
# Lines of sites run along a region's long side, each line half a pitch
# off its neighbours. For lines a distance s apart, with the outer lines a
# distance a inside the edges, every point lies within the reach r of a site
# when the pitch p keeps p/2 + s <= 2r between lines and, at the edges,
# p/2 + a <= r (s >= p/2) or p/2 + 2a + s <= 2r (s < p/2). The line count
# and inset that need the fewest sites are chosen.
proc grid_pitch {width lines inset r} {
    if {$lines == 1} {
        return [expr {2 * ($r - $width / 2.0)}]
    }
    set spacing [expr {($width - 2 * $inset) / ($lines - 1)}]
    set between [expr {4 * $r - 2 * $spacing}]
    if {$spacing >= $r - $inset} {
        set edge [expr {2 * ($r - $inset)}]
    } else {
        set edge [expr {2 * (2 * $r - 2 * $inset - $spacing)}]
    }
    return [expr {min($between, $edge)}]
}

proc staggered_sites {x1 y1 x2 y2 r} {
    set along_x [expr {$x2 - $x1 >= $y2 - $y1}]
    set length [expr {$along_x ? $x2 - $x1 : $y2 - $y1}]
    set width [expr {$along_x ? $y2 - $y1 : $x2 - $x1}]
    set best {}
    for {set lines 1} {$lines <= 12} {incr lines} {
        set steps [expr {$lines == 1 ? 0 : 200}]
        for {set step 0} {$step <= $steps} {incr step} {
            set inset [expr {$lines == 1 ? $width / 2.0 : $width / 2.0 * $step / 200}]
            set pitch [grid_pitch $width $lines $inset $r]
            if {$pitch <= 0.1} {
                continue
            }
            set count [expr {$lines * (int(ceil($length / $pitch)) + 1)}]
            if {$best eq "" || $count < [lindex $best 0]
                    || ($count == [lindex $best 0] && $pitch > [lindex $best 3])} {
                set best [list $count $lines $inset $pitch]
            }
        }
    }
    if {$best eq ""} {
        error "no staggered grid covers a region [format %.1f $width] um wide"
    }
    lassign $best - lines inset pitch
    set spacing [expr {$lines == 1 ? 0.0 : ($width - 2 * $inset) / ($lines - 1)}]

    # Sites half a pitch past each end keep the ends covered; pulled back
    # onto the region they come no farther from any point inside it
    set sites {}
    for {set line 0} {$line < $lines} {incr line} {
        set across [expr {$inset + $line * $spacing}]
        set offset [expr {($line % 2) * $pitch / 2.0}]
        set first [expr {int(floor((-$pitch / 2.0 - $offset) / $pitch))}]
        for {set index $first} {1} {incr index} {
            set along [expr {$offset + $index * $pitch}]
            if {$along > $length + $pitch / 2.0} {
                break
            }
            if {$along < -$pitch / 2.0} {
                continue
            }
            set along [expr {min(max($along, 0.0), $length)}]
            if {$along_x} {
                lappend sites [list [expr {$x1 + $along}] [expr {$y1 + $across}]]
            } else {
                lappend sites [list [expr {$x1 + $across}] [expr {$y1 + $along}]]
            }
        }
    }
    puts [format "Grid over (%.1f %.1f)-(%.1f %.1f): %d lines %.2f um apart, %.2f um inside the edges, pitch %.2f um" \
        $x1 $y1 $x2 $y2 $lines $spacing $inset $pitch]
    return [lsort -unique $sites]
}

set sites {}
foreach region $regions {
    lappend sites {*}[staggered_sites {*}$region $reach]
}
set sites [lsort -unique $sites]

# Global placement leaves a few cells in the memory channels, which
# legalisation moves out to the nearest row, so each counts at the nearest
# point of a region
proc into_regions {x y} {
    global regions
    set best {}
    foreach region $regions {
        lassign $region x1 y1 x2 y2
        set near_x [expr {min(max($x, $x1), $x2)}]
        set near_y [expr {min(max($y, $y1), $y2)}]
        set distance [expr {abs($near_x - $x) + abs($near_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $near_x $near_y]
        }
    }
    return $best
}

# Cells in bins as large as the reach
set outside 0
set cell_x {}
set cell_y {}
set cell_names {}
set aclk_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lassign [into_regions $x $y] off x y
    if {$off > 0} {
        incr outside
    }
    set index [llength $cell_x]
    lappend cell_x $x
    lappend cell_y $y
    lappend cell_names [plain_name $inst]
    lappend bins([expr {int(floor($x / $reach))}],[expr {int(floor($y / $reach))}]) $index
    if {[regexp {^(SDF|DFF)} [$master getName]] && [clock_port $inst] eq $scan_clock_other} {
        lappend aclk_flops $index
    }
}
set cell_count [llength $cell_x]
puts "Cells to cover: $cell_count, of them [llength $aclk_flops] flops on $scan_clock_other; $outside outside the strip and column, taken at its edge"

proc cells_within {x y} {
    global bins reach cell_x cell_y
    set found {}
    set bx [expr {int(floor($x / $reach))}]
    set by [expr {int(floor($y / $reach))}]
    for {set i [expr {$bx - 1}]} {$i <= $bx + 1} {incr i} {
        for {set j [expr {$by - 1}]} {$j <= $by + 1} {incr j} {
            if {![info exists bins($i,$j)]} {
                continue
            }
            foreach index $bins($i,$j) {
                if {abs([lindex $cell_x $index] - $x) + abs([lindex $cell_y $index] - $y) <= $reach} {
                    lappend found $index
                }
            }
        }
    }
    return $found
}

# Coverage: how many sites reach each cell
for {set index 0} {$index < $cell_count} {incr index} {
    set covered($index) 0
}
proc cover {site change} {
    global covered
    foreach index [cells_within {*}$site] {
        incr covered($index) $change
    }
}

# Sites that reach no cell go
set kept {}
foreach site $sites {
    if {[llength [cells_within {*}$site]] > 0} {
        lappend kept $site
        cover $site 1
    }
}
puts "Sites on the grid: [llength $sites], [llength $kept] of them reaching cells"
set sites $kept

# A cell that the grid leaves out would get a site of its own
set added 0
for {set index 0} {$index < $cell_count} {incr index} {
    if {$covered($index) == 0} {
        set site [list [lindex $cell_x $index] [lindex $cell_y $index]]
        lappend sites $site
        cover $site 1
        incr added
    }
}
if {$added > 0} {
    puts "Sites added for cells that the grid left out: $added"
}

# Each site moves toward the centroid of the cells it reaches, as far as
# the cells that no other site reaches stay within reach
set moved 0
set travel 0.0
for {set k 0} {$k < [llength $sites]} {incr k} {
    lassign [lindex $sites $k] x y
    set near [cells_within $x $y]
    set sum_x 0.0
    set sum_y 0.0
    set alone {}
    foreach index $near {
        set sum_x [expr {$sum_x + [lindex $cell_x $index]}]
        set sum_y [expr {$sum_y + [lindex $cell_y $index]}]
        if {$covered($index) == 1} {
            lappend alone $index
        }
    }
    set centroid_x [expr {$sum_x / [llength $near]}]
    set centroid_y [expr {$sum_y / [llength $near]}]
    foreach share {1.0 0.5 0.25 0.125} {
        set new_x [expr {$x + $share * ($centroid_x - $x)}]
        set new_y [expr {$y + $share * ($centroid_y - $y)}]
        set holds 1
        foreach index $alone {
            if {abs([lindex $cell_x $index] - $new_x) + abs([lindex $cell_y $index] - $new_y) > $reach} {
                set holds 0
                break
            }
        }
        if {$holds} {
            cover [list $x $y] -1
            cover [list $new_x $new_y] 1
            lset sites $k [list $new_x $new_y]
            set travel [expr {$travel + abs($new_x - $x) + abs($new_y - $y)}]
            incr moved
            break
        }
    }
}
for {set index 0} {$index < $cell_count} {incr index} {
    if {$covered($index) == 0} {
        error "cell [lindex $cell_names $index] is out of every site's reach after the moves"
    }
}
puts [format "Sites moved toward their cells' centroid: %d of %d, %.1f um on average" $moved [llength $sites] \
    [expr {$moved > 0 ? $travel / $moved : 0.0}]]

# Clusters, west to east and then south to north
set sites [lsort -real -index 0 [lsort -real -index 1 $sites]]
set cell_points {}
foreach x $cell_x y $cell_y {
    lappend cell_points $x $y
}
lassign [largest_distance $cell_points [concat {*}$sites] $spare_reach] largest largest_at
puts [format "Clusters: %d; largest distance from a cell to a cluster site %.2f um, at (%.2f %.2f)" \
    [llength $sites] $largest {*}$largest_at]

# Units by instance name, for the clusters that take the extra kinds
proc in_extra_unit {name} {
    global spare_extra_units
    foreach unit $spare_extra_units {
        if {[string match u_$unit* $name] || [string match g_$unit* $name]} {
            return 1
        }
    }
    return 0
}

proc spare_master {base} {
    global db spare_vt
    set master [$db findMaster ${base}_ASAP7_75t_$spare_vt]
    if {$master eq "NULL"} {
        error "no master ${base}_ASAP7_75t_$spare_vt for the spares"
    }
    return $master
}

proc place_at_site {inst x y} {
    global dbu block
    set master [$inst getMaster]
    set core [$block getCoreArea]
    set left [expr {round($x * $dbu) - [$master getWidth] / 2}]
    set bottom [expr {round($y * $dbu) - [$master getHeight] / 2}]
    set left [expr {min(max($left, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set bottom [expr {min(max($bottom, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $left $bottom
    $inst setPlacementStatus PLACED
}

# Cells
# Every input but a flop's clock is tied low, in runs of at most
# spare_tie_pins pins a tie cell, and each cluster has one tie-high. A spare flop's clock goes on the net of
# its clock port, so that the tree builder hangs it on a leaf like any
# other register; it is in no scan chain.
set tie_master [spare_master $spare_tie]
set tie_high_master [spare_master $spare_tie_high]
set extra_clusters 0
set aclk_clusters 0
set record [open [file join $flow_dir spare_clusters.txt] w]
set cluster 0
foreach site $sites {
    lassign $site x y
    set name [format c%02d $cluster]
    set near [cells_within $x $y]
    set in_units 0
    foreach index $near {
        incr in_units [in_extra_unit [lindex $cell_names $index]]
    }
    set kinds $spare_kinds
    set extra [expr {2 * $in_units > [llength $near]}]
    if {$extra} {
        lappend kinds {*}$spare_kinds_extra
        incr extra_clusters
    }
    set aclk 0
    foreach index $aclk_flops {
        if {abs([lindex $cell_x $index] - $x) + abs([lindex $cell_y $index] - $y) <= $reach} {
            set aclk 1
            break
        }
    }
    if {$aclk} {
        lappend kinds {*}$spare_kinds_aclk
        incr aclk_clusters
    }
    puts $record [format "cluster %s %.3f %.3f cells %d units %.2f extra %d aclk %d" $name $x $y \
        [llength $near] [expr {double($in_units) / [llength $near]}] $extra $aclk]

    set members {}
    set next_index {}
    foreach {kind base count} $kinds {
        set master [spare_master $base]
        for {set copy 0} {$copy < $count} {incr copy} {
            set index [expr {[dict exists $next_index $kind] ? [dict get $next_index $kind] : 0}]
            dict set next_index $kind [expr {$index + 1}]
            set inst [odb::dbInst_create $block $master spare_${name}_${kind}_$index]
            place_at_site $inst $x $y
            if {[string match SDF* $base]} {
                if {![regexp {^dff_(\w+)$} $kind -> clock]} {
                    error "spare flop kind $kind names no clock"
                }
                set port [$block findBTerm $clock]
                if {$port eq "NULL" || [$port getNet] eq "NULL"} {
                    error "spare flop kind $kind: no clock port $clock"
                }
                [$inst findITerm CLK] connect [$port getNet]
            }
            lappend members $inst
        }
    }

    set tied {}
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {[$iterm isInputSignal] && $type in {SIGNAL CLOCK} && [[$iterm getMTerm] getName] ne "CLK"} {
                lappend tied $iterm
            }
        }
    }
    set ties [expr {int(ceil(double([llength $tied]) / $spare_tie_pins))}]
    set run [expr {int(ceil(double([llength $tied]) / $ties))}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        set inst [odb::dbInst_create $block $tie_master spare_${name}_tielo_$tie]
        place_at_site $inst $x $y
        lappend members $inst
        set net [odb::dbNet_create $block [spare_tie_net_name [$inst getName]]]
        [$inst findITerm L] connect $net
        foreach iterm [lrange $tied [expr {$tie * $run}] [expr {($tie + 1) * $run - 1}]] {
            $iterm connect $net
        }
        $net setDoNotTouch 1
    }

    # Tie-high, output open until a fix needs a logic 1
    set inst [odb::dbInst_create $block $tie_high_master spare_${name}_tiehi_0]
    place_at_site $inst $x $y
    lappend members $inst

    # The tree builder stops on a flop held this way, so the flops wait
    # until their clock tree stands
    foreach inst $members {
        if {![spare_is_flop $inst]} {
            $inst setDoNotTouch 1
        }
    }
    incr cluster
}
close $record
write_spare_record [file join $flow_dir spares.txt]
global_connect

puts "Clusters with the extra kinds of [join $spare_extra_units { and }]: $extra_clusters; with a flop on $scan_clock_other: $aclk_clusters"
set spare_count [llength [spare_insts]]
puts [format "Spares: %d cells, %.2f%% of the %d instances" $spare_count \
    [expr {100.0 * $spare_count / [llength [$block getInsts]]}] [llength [$block getInsts]]]
check_spares [file join $flow_dir spares.txt]

save_checkpoint 7_spares
