# Picture of a layout from its DEF, for the run records

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
source [file join [file dirname [info script]] block_settings.tcl]
read_lef [file join $platform_dir lef $tech_lef]
foreach vt $cell_vts {
    read_lef [file join $platform_dir lef asap7sc7p5t_28_${vt}_1x_220121a.lef]
}
read_lef [file join $platform_dir lef $memory_master.lef]
read_def $::env(PICTURE_DEF)

# Cells and memories only: the power mesh would hide them
set options {}
foreach control {Nets/Power Nets/Ground Layers/M8 Layers/M9 Layers/V8} {
    lappend options -display_option [list $control false]
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)
exit
