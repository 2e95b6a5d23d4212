# rcal boundary for timing the hand-off models against flat timing, in ps and fF

# Clocks
# Both clocks start at their ports with no source latency, and the BUFx2
# driver below sets their transition, as for every other input.
create_clock -name clk -period 1250 [get_ports clk]
create_clock -name aclk -period 2500 [get_ports aclk]
set_propagated_clock [all_clocks]

set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -setup 95
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -setup 60
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -hold 28
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -hold 28

# On-chip variation
# The models carry these derates in their setup and hold arcs but not in
# their clock-to-output or through arcs, so the session that reads a model
# must set them as the flat session does.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port delays
# They count from the clock edge at the port, because the model has no
# registers to take a mean arrival from. Slacks are then lower than the
# block's sign-off figures by about the clock insertion, and only the
# difference between the two views is judged.
proc boundary_delay {clock delay inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay -clock $clock -max $delay [get_ports $inputs]
        set_input_delay -clock $clock -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay -clock $clock -max $delay [get_ports $outputs]
        set_output_delay -clock $clock -min 0 [get_ports $outputs]
    }
}

# PHY streams
boundary_delay clk 500 \
    {meas_valid meas_data meas_group meas_tx meas_beat chest_valid chest_data chest_chain chest_group chest_last} \
    {meas_ready chest_ready}

# Steering block
boundary_delay clk 550 {cal_ready} {cal_valid cal_data cal_chain cal_group cal_last}

# AXI4-Lite and interrupt
boundary_delay aclk 1250 \
    {s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready} \
    {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp irq}

# Test ports
boundary_delay clk 500 {test_mode scan_en scan_in} {scan_out}

# Resets
# Each reset is launched on its own clock's edge, so that the model's check
# at the reset pin has an arrival to judge.
boundary_delay clk 0 {rst_n} {}
boundary_delay aclk 0 {aresetn} {}
