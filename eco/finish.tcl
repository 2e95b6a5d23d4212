# Fill, final views and timing of the ECO

source [file join [file dirname [info script]] .. flow backend.tcl]
read_def $::env(ECO_ROUTED_DEF)
backend_constraints
set block [ord::get_db_block]

# Every supply pin on its net, read through the DEF's global connections
check_supplies

# Final views
set flow_final [file join $flow_dir final]
write_db $flow_final.odb
write_def $flow_final.def
set fillers {}
foreach vt $cell_vts {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
write_verilog -remove_cells $fillers $flow_final.v

# Extracted as the flow's final stage and sign-off extract it
signoff_parasitics $flow_final.def $flow_final.spef [file join $flow_dir logs eco_final_extract.log]
report_stage eco_final
report_vt_shares [file join $reports eco_final_vt.rpt]

# Paths through the ECO's nets
# The clock leaf and the scan enable reach every register of their trees,
# so they are left out; the new flop's own ends are in the list.
set handle [open $::env(ECO_NETS)]
set through {}
foreach name [split [string trim [read $handle]] "\n"] {
    set net [$block findNet $name]
    if {[$net getSigType] ne "CLOCK" && [llength [$net getITerms]] <= 12} {
        lappend through $name
    }
}
close $handle
set path_report [file join $reports eco_paths.rpt]
report_checks -path_delay max -through [get_nets $through] -scenes slow -group_path_count 10 \
    -fields {slew cap fanout} -digits 1 > $path_report
report_checks -path_delay min -through [get_nets $through] -scenes {fast shift_fast} -group_path_count 10 \
    -fields {slew cap fanout} -digits 1 >> $path_report

# The change's own register inputs, when the edit lists them
set ends_file [file join $flow_dir eco_ends.txt]
if {[file exists $ends_file]} {
    set handle [open $ends_file]
    set ends [split [string trim [read $handle]] "\n"]
    close $handle
    set ends_report [file join $reports eco_ends.rpt]
    report_checks -path_delay max -to [get_pins $ends] -scenes slow -group_path_count [llength $ends] \
        -endpoint_path_count 1 -format end -digits 1 > $ends_report
    report_checks -path_delay min -to [get_pins $ends] -scenes {fast shift_fast} -group_path_count [llength $ends] \
        -endpoint_path_count 1 -format end -digits 1 >> $ends_report
}
