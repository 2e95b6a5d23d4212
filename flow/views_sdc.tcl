# Constraints of one mode for integration, resolved on the final layout

source [file join [file dirname [info script]] block_settings.tcl]

set views_dir $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]

foreach lib $liberty_slow {
    read_liberty [file join $platform_dir lib NLDM $lib]
}
read_db [file join $::env(FLOW_DIR) final.odb]
source [file join [file dirname [info script]] views_cell.tcl]

# The SPEF file already names the views' cell, so the router warns that it
# is for another design where the cell is renamed. Its nets are this layout's.
read_spef $::env(VIEWS_SPEF)

# The port budgets count from the mean clock arrival at the registers. With
# the tree built and the slow corner's parasitics read, each budget is
# written against the clock pin of the register nearest that mean.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)

set written [file join $views_dir ${view_cell}_$mode.sdc.new]
write_sdc -digits 3 $written
rename_cell $written {^(current_design )NAME(\s|$)} 1
set handle [open $written]
set body [read $handle]
close $handle
file delete $written

set handle [open [file join $views_dir ${view_cell}_$mode.sdc] w]
puts $handle "# $view_cell $mode constraints in ps and fF, written by flow/views_sdc.tcl from [file tail $::env(VIEWS_SDC)]"
puts $handle "# on the final layout, with port budgets against the slow corner's mean clock arrival"
puts -nonewline $handle $body
close $handle
