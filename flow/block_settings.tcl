# Common settings, then the block's own over them

source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(FLOW_BLOCK_SETTINGS)]} {
    foreach path $::env(FLOW_BLOCK_SETTINGS) {
        source $path
    }
}
