# Gcell capacity and usage of a global-routed checkpoint, as text

set checkpoint $::env(GCELL_CHECKPOINT)
set out_path $::env(GCELL_GRID)
if {![file readable $checkpoint]} {
    error "gcell grid: no checkpoint $checkpoint"
}
read_db $checkpoint
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL" || [llength [$grid getGridX]] == 0} {
    error "gcell grid: $checkpoint has no gcell grid, so it was not routed"
}

set out [open $out_path.new w]
puts $out "# gcell grid of [file tail $checkpoint]"
puts $out "dbu [$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

# Macros, for the outlines
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set box [$inst getBBox]
        puts $out "macro [$inst getName] [$master getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
}

# Routing layers and the non-default rules that widen a net's tracks
set routing_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getRoutingLevel] > 0} {
        lappend routing_layers $layer
        puts $out "layer [$layer getName] [$layer getDirection] [$layer getPitch] [$layer getWidth] [$layer getSpacing]"
    }
}
foreach rule [$block getNonDefaultRules] {
    foreach layer_rule [$rule getLayerRules] {
        set layer_name [[$layer_rule getLayer] getName]
        puts $out "rule [$rule getName] $layer_name [$layer_rule getWidth] [$layer_rule getSpacing]"
    }
}
foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    if {$rule ne "NULL"} {
        puts $out "net [$net getName] [$rule getName]"
    }
}

# One line per layer and gcell row. For a horizontal layer the value at
# (x, y) belongs to the gcell edge from x to x + 1, for a vertical one to
# the edge from y to y + 1.
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
puts $out "grid_x [$grid getGridX]"
puts $out "grid_y [$grid getGridY]"
foreach layer $routing_layers {
    set name [$layer getName]
    for {set y 0} {$y < $rows} {incr y} {
        set capacity {}
        set usage {}
        for {set x 0} {$x < $columns} {incr x} {
            lappend capacity [$grid getCapacity $layer $x $y]
            lappend usage [$grid getUsage $layer $x $y]
        }
        puts $out "capacity $name $y $capacity"
        puts $out "usage $name $y $usage"
    }
}
puts $out "end"
close $out
file rename -force $out_path.new $out_path
puts "gcell grid: $columns x $rows gcells on [llength $routing_layers] layers written to $out_path"
