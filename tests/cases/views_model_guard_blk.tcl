# blk loaded as a corner session loads the block before it writes a model

set here [file dirname [info script]]
source [file join $here .. .. flow views_model_guard.tcl]

foreach path $::env(GUARD_LIBS) {
    read_liberty $path
}
read_verilog [file join $here views_blk.v]
link_design blk
read_sdc [file join $here views_blk.sdc]
if {$::env(GUARD_DRIVEN)} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}

check_model_inputs $::env(GUARD_CORNER) {fakeram_256x128}
puts "views: PASS"
