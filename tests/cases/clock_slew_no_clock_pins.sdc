# A clock on the reset port, which reaches only asynchronous reset pins
create_clock -name clk -period 1250 [get_ports rst_n]
set_propagated_clock [all_clocks]
set_max_transition -clock_path 60 [all_clocks]
