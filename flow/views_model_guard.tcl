# What a timing model is written from: one corner's libraries and no driving cell

# With several corners loaded, a model took the slow corner's clock-to-output
# at every corner, which hides hold at the SoC. A driving cell on an input is
# counted into every arc from that input, the clock ports included. The
# session that writes a model calls this after reading its constraints and
# stops on either. Libraries listed as shared (the memory's typical view)
# serve at every corner.
proc check_model_inputs {corner shared} {
    set others {}
    foreach library [get_libs *] {
        set name [get_name $library]
        if {$name ni $shared && ![string match *_${corner}_* $name]} {
            lappend others $name
        }
    }
    if {[llength $others]} {
        error "the $corner model has [llength $others] libraries of another corner loaded, first [lindex $others 0]"
    }

    set handle [file tempfile written .sdc]
    close $handle
    write_sdc $written
    set handle [open $written]
    set constraints [read $handle]
    close $handle
    file delete $written
    set driven [regexp -all -inline -line {^set_driving_cell .*$} $constraints]
    if {[llength $driven]} {
        error "the $corner model has [llength $driven] driving cells in its constraints, first: [lindex $driven 0]"
    }
    puts "Model inputs: libraries of $corner alone, no driving cell"
}
