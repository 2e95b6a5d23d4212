# Parasitics and timing model of the final layout at one corner

source [file join [file dirname [info script]] block_settings.tcl]

set views_dir $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]

# Libraries of this corner alone
# With several corners loaded, the model would take the slow corner's
# clock-to-output at every corner and hide hold at the SoC. The memory has a
# typical view only, which serves at every corner.
set kit_corner [dict get {ss SS tt TT ff FF} $corner]
foreach lib $liberty_slow {
    read_liberty [file join $platform_dir lib NLDM [string map [list _SS_ _${kit_corner}_] $lib]]
}
read_db [file join $::env(FLOW_DIR) final.odb]
source [file join [file dirname [info script]] views_names.tcl]
source [file join [file dirname [info script]] views_cell.tcl]
source [file join [file dirname [info script]] views_model_guard.tcl]

# Functional constraints without the driving cells
# The model would count an input's driving cell into every arc from that
# input, the clock ports included; the SoC's own drivers take their place.
set ::sdc_views 1
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
check_model_inputs $kit_corner [list $memory_master]

# Parasitics
# The kit has one set of extraction rules, so the corners share their RC
# values and differ only in the cells.
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
set spef [file join $views_dir ${view_cell}_$corner.spef]
write_spef $spef
read_spef $spef
rename_cell $spef {^(\*DESIGN ")NAME(")} 1

# Timing model
write_timing_model -library_name ${view_cell}_$corner -cell_name $view_cell [file join $views_dir ${view_cell}_$corner.lib]

# Figures for the integration notes, in ps
set figures [file join $views_dir reports timing_$corner.txt]
set handle [open $figures w]
foreach clock {clk aclk} {
    puts $handle [format "mean_arrival_%s %.1f" $clock [mean_clock_arrival $clock]]
}
puts $handle [format "setup_wns %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $handle [format "hold_wns %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $handle
puts [exec cat $figures]
