# Ports by interface and edge

source [file join [file dirname [info script]] common.tcl]
load_checkpoint 2_pdn
apply_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {double([$die xMax]) / $dbu}]
set height [expr {double([$die yMax]) / $dbu}]

# Every port belongs to exactly one edge, and the west edge has none
set edge_of {}
foreach edge {south north east} {
    foreach pattern [set pins_$edge] {
        foreach bterm [$block getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                if {[dict exists $edge_of [$bterm getName]]} {
                    error "port [$bterm getName] matches the pins of two edges"
                }
                dict set edge_of [$bterm getName] $edge
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set sig [$bterm getSigType]
    if {$sig eq "POWER" || $sig eq "GROUND"} {
        continue
    }
    if {![dict exists $edge_of [$bterm getName]]} {
        error "port [$bterm getName] is given no edge"
    }
}
proc ports_on {edge} {
    global edge_of
    set names {}
    dict for {name side} $edge_of {
        if {$side eq $edge} {
            lappend names $name
        }
    }
    return $names
}

# Calibrated output above the coefficient sets, alternating M5 and M7,
# evenly spread over the sets' width
set coef_low $width
set coef_high 0
foreach inst [$block getInsts] {
    if {[regexp -- $coef_pattern [plain_name $inst]] && [[$inst getMaster] getName] eq $memory_master} {
        set box [$inst getBBox]
        set coef_low [expr {min($coef_low, double([$box xMin]) / $dbu)}]
        set coef_high [expr {max($coef_high, double([$box xMax]) / $dbu)}]
    }
}
if {$coef_high <= $coef_low} {
    error "no coefficient memory found by $coef_pattern"
}
set north [lsort -dictionary [ports_on north]]
set step [expr {($coef_high - $coef_low) / [llength $north]}]
set index 0
foreach name $north {
    set layer [lindex $pin_layers_north [expr {$index % [llength $pin_layers_north]}]]
    set x [expr {$coef_low + ($index + 0.5) * $step}]
    place_pin -pin_name $name -layer $layer -location [list $x $height] -force_to_die_boundary
    incr index
}

# Measurement and estimates on the south edge around the centre
set south_low [expr {$width * (1.0 - $pins_south_span) / 2}]
set south_high [expr {$width - $south_low}]
set_io_pin_constraint -pin_names [ports_on south] -region bottom:$south_low-$south_high

# Configuration, clocks, resets and scan on the east edge
set_io_pin_constraint -pin_names [ports_on east] -region right:*

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance $pin_min_distance \
    -exclude left:* -exclude top:*

save_checkpoint 3_pins
