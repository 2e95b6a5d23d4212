# Well taps and row end caps

source [file join [file dirname [info script]] common.tcl]
load_checkpoint 3_pins
apply_constraints

# Rows are already cut to the memory halos, so the tap step adds no halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x 0 -halo_width_y 0
global_connect

save_checkpoint 4_taps
