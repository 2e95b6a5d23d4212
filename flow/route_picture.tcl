# Picture of the routed layout, for the run records

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
source [file join [file dirname [info script]] block_settings.tcl]

# The viewer waits for input after an error, so every error ends the run
if {[catch {
    read_lef [file join $platform_dir lef $tech_lef]
    foreach vt $cell_vts {
        read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    read_lef [file join $platform_dir lef $memory_master.lef]
    read_def $::env(PICTURE_DEF)

    # Offscreen, the viewer has no window to fit, so the die is given
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

    # Cells and signal wires, without supplies and fill
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/*" visible true
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/Fill cell" visible false
    gui::set_display_controls "Nets/*" visible true
    gui::set_display_controls "Nets/Power" visible false
    gui::set_display_controls "Nets/Ground" visible false
    save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
} message]} {
    puts stderr "picture: $message"
    exit 1
}
exit
