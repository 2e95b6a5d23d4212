# Timing-driven global placement

source [file join [file dirname [info script]] common.tcl]
load_checkpoint 5_scan_swap
apply_constraints

global_placement -timing_driven -routability_driven -density $place_density

save_checkpoint 6_global_place
