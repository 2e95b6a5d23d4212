# Ports from a frozen pin table, or by interface and edge for a block whose
# pins are not frozen yet

source [file join [file dirname [info script]] common.tcl]
load_checkpoint 2_pdn
apply_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

if {$pin_table ne ""} {

    # Table rows: port, direction, layer, shape around the origin, origin in
    # database units and in um, orientation
    set table_path [file join [file dirname [info script]] .. $pin_table]
    set handle [open $table_path]
    set rows {}
    set units ""
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^# units (\d+) per um$} $line -> units]} {
            continue
        }
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
            continue
        }
        if {[llength $line] != 12} {
            error "$pin_table: not a pin row: $line"
        }
        dict set rows [lindex $line 0] [lrange $line 1 end]
    }
    close $handle
    if {$units != $dbu} {
        error "$pin_table is in '$units' units per um, the design in $dbu"
    }

    # The table and the design must name the same signal ports
    set missing {}
    foreach bterm [$block getBTerms] {
        set sig [$bterm getSigType]
        if {$sig ne "POWER" && $sig ne "GROUND" && ![dict exists $rows [$bterm getName]]} {
            lappend missing [$bterm getName]
        }
    }
    if {$missing ne ""} {
        error "[llength $missing] ports of the design are not in $pin_table: [lrange $missing 0 9]"
    }
    set extra {}
    dict for {name row} $rows {
        if {[$block findBTerm $name] eq "NULL"} {
            lappend extra $name
        }
    }
    if {$extra ne ""} {
        error "$pin_table names [llength $extra] ports the design lacks: [lrange $extra 0 9]"
    }

    # One fixed shape a port (FIRM, which DEF writes as FIXED), drawn by its
    # absolute box. The DEF writer puts the origin at the box centre, which
    # gives back the table's origin and shape, where place_pin would snap the
    # shape to its own size.
    dict for {name row} $rows {
        lassign $row direction layer_name x1 y1 x2 y2 x y x_um y_um orient
        set bterm [$block findBTerm $name]
        if {[$bterm getIoType] ne $direction} {
            error "port $name is [$bterm getIoType], the table says $direction"
        }
        if {$orient ne "N"} {
            error "port $name has orientation $orient, only N is drawn"
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "port $name is on $layer_name, which the technology lacks"
        }
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
        $pin setPlacementStatus FIRM
    }
    puts "pins: [dict size $rows] ports placed from $pin_table"
} else {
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
}

save_checkpoint 3_pins
