# Picture of the ECO's corner of the layout, its cells marked

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
source [file join [file dirname [info script]] .. flow settings.tcl]

# The viewer waits for input after an error, so every error ends the run
if {[catch {
    read_lef [file join $platform_dir lef $tech_lef]
    foreach vt $cell_vts {
        read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    read_lef [file join $platform_dir lef $memory_master.lef]
    read_def $::env(PICTURE_DEF)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Cells that the ECO added or took from the spares, from its record, and
    # the box around them
    set handle [open $::env(PICTURE_CELLS)]
    set names {}
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^(?:added|used) +(\S+)} $line -> name]} {
            lappend names $name
        }
    }
    close $handle
    if {[llength $names] == 0} {
        error "no added or used cell in $::env(PICTURE_CELLS)"
    }
    set x1 {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "$name is not in $::env(PICTURE_DEF)"
        }
        set box [$inst getBBox]
        if {$x1 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        }
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
        select -type Inst -name [string map {\\ {} [ \\[ ] \\]} $name] -highlight 0
    }
    # The box takes in every pin of the nets routed again too, so that their
    # wiring shows whole
    set handle [open $::env(PICTURE_NETS)]
    foreach name [split [string trim [read $handle]] "\n"] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "net $name is not in $::env(PICTURE_DEF)"
        }
        foreach iterm [$net getITerms] {
            set box [[$iterm getInst] getBBox]
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
    }
    close $handle
    set margin [expr {6 * $dbu}]
    set area [list [expr {double(max(0, $x1 - $margin)) / $dbu}] [expr {double(max(0, $y1 - $margin)) / $dbu}] \
        [expr {double($x2 + $margin) / $dbu}] [expr {double($y2 + $margin) / $dbu}]]

    # The nets routed again, highlighted over the cells; other wiring and
    # fill would hide them
    set handle [open $::env(PICTURE_NETS)]
    foreach name [split [string trim [read $handle]] "\n"] {
        select -type Net -name [string map {\\ {} [ \\[ ] \\]} $name] -highlight 1
    }
    close $handle
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} message]} {
    puts stderr "picture: $message"
    exit 1
}
exit
