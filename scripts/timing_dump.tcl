# Worst setup and hold slack of every endpoint, as the flow's timer sees it

source [file join [file dirname [info script]] .. flow backend.tcl]

set dump_path $::env(TIMING_DUMP)
read_db $::env(TIMING_ODB)
backend_constraints

# The flow times shift only at FF. A slow shift scene is added here, so that
# both modes can be compared at both corners; it leaves the other scenes as
# the stages see them.
set shift_slow_files {}
foreach lib $liberty_slow {
    lappend shift_slow_files [file join $platform_dir lib NLDM $lib]
}
define_scene shift_slow -mode shift -liberty $shift_slow_files

# One extraction for every scene, as the ECO stage reads it
read_spef $::env(TIMING_SPEF)

set scenes {slow func SS fast func FF shift_fast shift FF shift_slow shift SS}

proc pin_master {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    return [get_property [$pin instance] ref_name]
}

set handle [open $dump_path.new w]
puts $handle [join {mode corner side check endpoint endpoint_master startpoint startpoint_master slack_ns} \t]
foreach {scene mode corner} $scenes {
    foreach side {max min} {
        set count 0
        foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000000 \
                         -endpoint_path_count 1] {
            set end_pin [$end pin]
            set start_pin [get_property $end startpoint]
            puts $handle [join [list $mode $corner $side [$end check_role] \
                [sta::get_full_name $end_pin] [pin_master $end_pin] \
                [sta::get_full_name $start_pin] [pin_master $start_pin] \
                [format %.6f [expr {1e9 * [$end slack]}]]] \t]
            incr count
        }
        puts "timing dump: $scene $side $count endpoints"
        if {$count == 0} {
            close $handle
            error "no $side paths in scene $scene"
        }
    }
}
close $handle
file rename -force $dump_path.new $dump_path
