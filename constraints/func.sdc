# rcal functional mode, in ps and fF

# Clocks
set clk_period 1250
set aclk_period 2500
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name aclk -period $aclk_period [get_ports aclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# Clock slew limit of the specification, held at every corner with room for a later ECO
set_max_transition -clock_path 60 [all_clocks]

# clk and aclk may reach their ports up to 20 ps apart in either direction, so every path between them
# carries that on top of the capturing clock's own uncertainty.
set port_arrival_difference 20
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -setup [expr {75 + $port_arrival_difference}]
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -setup [expr {40 + $port_arrival_difference}]
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks aclk] -hold [expr {8 + $port_arrival_difference}]
set_clock_uncertainty -from [get_clocks aclk] -to [get_clocks clk] -hold [expr {8 + $port_arrival_difference}]

# Indirect access words between the domains (block specification, section "Crossing hold exceptions")
# Only these two register groups are excepted, and for hold alone: their setup stays timed at one clk period.
# Each capture register loads its source only at an edge where the source does not change: the request
# registers load on access_start, two clk edges after the command's toggle, while the slave takes no
# other write until the access is done; the memory data bytes load the read word at the aclk edge that
# sees the done toggle, at least one clk edge after the read word changed, and no later read word comes
# before the next command. Outside those loads the capture is closed or its input is masked, except the
# request registers in a clk reset, whose value is reloaded before mem_req rises. The testbench
# assertions of the unit tests (tests/crossing_hold_checks.sv) check every load against a change of its
# source in the same time step.
set access_request_sources {u_regs.g_memory_word*.data* u_regs.access_addr* u_regs.access_sel* u_regs.access_write*}
set access_request_registers {u_regs_bridge.mem_wdata* u_regs_bridge.mem_addr* u_regs_bridge.mem_sel* u_regs_bridge.mem_we*}
# The request word (data, address, select and direction) from the aclk register file into the clk-side request registers
set_false_path -hold -from [get_cells $access_request_sources] -to [get_cells $access_request_registers]
# The read word from the clk-side read register into the aclk memory data bytes
set_false_path -hold -from [get_cells {u_regs_bridge.access_rdata*}] -to [get_cells {u_regs.g_memory_word*.data*}]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM comes with a typical view only, so its delays get twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
# Same reason as the early derate above.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Mode
# The SoC ties test_mode low outside the tester, which also holds scan_out at 0.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low in functional use, so the scan multiplexers and clock-gate test enables are static.
set_case_analysis 0 [get_ports scan_en]

# Boundary
# Timing views are written with sdc_views set, because a driving cell would be counted into every arc of the model.
if {![info exists ::sdc_views] || !$::sdc_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival aclk]

proc port_budget {reference budget inputs outputs} {
    if {[llength $inputs]} {
        set_input_delay {*}$reference -max $budget [get_ports $inputs]
        set_input_delay {*}$reference -min 0 [get_ports $inputs]
    }
    if {[llength $outputs]} {
        set_output_delay {*}$reference -max $budget [get_ports $outputs]
        set_output_delay {*}$reference -min 0 [get_ports $outputs]
    }
}

# Measurement stream and channel estimates from the PHY
port_budget $core 500 \
    {meas_valid meas_data meas_group meas_tx meas_beat chest_valid chest_data chest_chain chest_group chest_last} \
    {meas_ready chest_ready}

# Calibrated estimates to the steering block
port_budget $core 550 {cal_ready} {cal_valid cal_data cal_chain cal_group cal_last}

# AXI4-Lite and interrupt
port_budget $axi 1250 \
    {s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready} \
    {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp irq}

# Test ports, 40% of the core period
port_budget $core [expr {0.4 * $clk_period}] {test_mode scan_en scan_in} {scan_out}

# Resets
# rst_n is asserted asynchronously. It reaches only the clk synchronizer's clear pins and, through its first two
# stages, the forced-low handshake outputs, and must get there within one clk period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# Release of rst_n is retimed by its synchronizer, so the raw port has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# aresetn is asserted asynchronously. It reaches only the aclk synchronizer's clear pins and, through its first two
# stages, the forced-low AXI4-Lite handshake outputs and irq, and must get there within one aclk period.
set_max_delay -ignore_clock_latency $aclk_period -from [get_ports aresetn]
# Release of aresetn is retimed by its synchronizer, so the raw port has no hold requirement.
set_false_path -hold -from [get_ports aresetn]
