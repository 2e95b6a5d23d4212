# Ports from the frozen pin table

source [file join [file dirname [info script]] common.tcl]
load_checkpoint 2_pdn
apply_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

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

save_checkpoint 3_pins
