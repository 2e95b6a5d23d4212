# gatesyn script for rcal; the settings come from tools/tools.mk through the environment
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# Libraries
# The standard cells come first because the first library sets the units (ps, fF); the SRAM view is in ns.
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(SYNTH_MACRO_LIBS)
read_lef {*}$::env(SYNTH_LEFS)

# Approved cells
set handle [open $::env(SYNTH_DONT_USE)]
set withdrawn [split [string trim [read $handle]] "\n"]
close $handle
if {![llength $withdrawn]} {
    error "empty don't-use list $::env(SYNTH_DONT_USE)"
}
set_dont_use [concat $withdrawn $::env(SYNTH_EXTRA_DONT_USE)]

# Registers
# Sign-off compares the netlist with the RTL register by register, so every register keeps its RTL name and
# polarity, constant and equal ones included.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs $::env(SYNTH_RESETS)

# Units keep their borders so that every cell name starts with its unit's instance path.
if {[llength $::env(SYNTH_KEEP)]} {
    set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}

foreach define $::env(SYNTH_DEFINES) {
    read_rtl -define $define
}
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_RTL)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

synthesize -stages $out/stages

write_netlist -flat -paths $out/$::env(SYNTH_TOP).v
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
