# blk boundary for the model check's test, in ps and fF

create_clock -name clk -period 1000 [get_ports clk]
set_propagated_clock [all_clocks]
set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95
set_timing_derate -late 1.05

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

set_input_delay -clock clk -max 300 [get_ports {a b}]
set_input_delay -clock clk -min 0 [get_ports {a b}]
set_output_delay -clock clk -max 300 [get_ports {y z}]
set_output_delay -clock clk -min 0 [get_ports {y z}]
