# Parasitics of a routed DEF as sign-off extracts them, run in OpenROAD

source [file join [file dirname [info script]] common.tcl]
read_def $::env(EXTRACT_DEF)

# The kit's RC settings give the cut resistances, which the router's own
# extraction leaves out. They reach the database only once the design is
# read.
source [file join $platform_dir setRC.tcl]
if {[[[[ord::get_db] getTech] findLayer V1] getResistance] <= 0} {
    error "the kit's RC settings left the cuts without resistance"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef $::env(EXTRACT_SPEF)
