# Well taps and row end caps

source [file join [file dirname [info script]] common.tcl]
load_checkpoint 3_pins
apply_constraints

# Rows are already cut to the memory halos, so the tap step adds no halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x 0 -halo_width_y 0
global_connect

# Taps in the north strip join its fence
set block [ord::get_db_block]
set north_group [$block findGroup north_strip]
if {$north_group eq "NULL"} {
    error "the floorplan made no north strip"
}
set north_box [lindex [[$north_group getRegion] getBoundaries] 0]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] >= [$north_box xMin] && [$box xMax] <= [$north_box xMax] &&
            [$box yMin] >= [$north_box yMin] && [$box yMax] <= [$north_box yMax]} {
        $north_group addInst $inst
    }
}
puts "North strip: [llength [$north_group getInsts]] taps in its fence"

save_checkpoint 4_taps
