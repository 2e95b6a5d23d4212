# Timing model of blk, written as the flow writes the block's own

foreach path $::env(MODEL_LIBS) {
    read_liberty $path
}
read_verilog [file join [file dirname [info script]] model_blk.v]
link_design blk
read_spef [file join [file dirname [info script]] model_blk.spef]

# Boundary without the driving cells, which the model would count into its arcs
create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_load 10 [all_outputs]
set_input_delay -clock clk -max 300 [get_ports {a b}]
set_input_delay -clock clk -min 0 [get_ports {a b}]
set_output_delay -clock clk -max 300 [get_ports {y z}]
set_output_delay -clock clk -min 0 [get_ports {y z}]

write_timing_model -library_name blk_ss -cell_name blk $::env(MODEL_OUT)
