# Fill, supply connections and the final views

source [file join [file dirname [info script]] backend.tcl]
load_checkpoint 13_eco
backend_constraints

# Filler cells close every gap in the rows; taps stay where they stand.
# Each threshold voltage has its own implant, so a gap takes the filler of
# its neighbours' flavour. Decap cells are left out, since after routing
# they can break spacing to the wires.
set fillers {}
foreach vt $cell_vts {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_spares [file join $flow_dir spares_placed.txt] 1

set flow_final [file join $flow_dir final]
save_checkpoint final
write_def $flow_final.def
write_verilog -remove_cells $fillers $flow_final.v

# Timing of the final database, extracted as sign-off extracts it, so that
# the final report and the clock slew check read sign-off's parasitics
signoff_parasitics $flow_final.def $flow_final.spef [file join $flow_dir logs final_extract.log]
report_stage final
report_vt_shares [file join $reports final_vt.rpt]
