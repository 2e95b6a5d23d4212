# Both clocks propagated, and no clock slew limit
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name aclk -period 2500 [get_ports aclk]
set_propagated_clock [all_clocks]
