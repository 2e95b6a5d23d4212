# rcal scan shift mode, in ps and fF

# Clocks
# The tester drives clk at 10 ns. test_mode selects clk for the aclk domain as
# well, so aclk reaches no register and the block has one clock in this mode.
set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 40 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Clock slew limit of the specification, held at every corner with room for a later ECO
set_max_transition -clock_path 60 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM comes with a typical view only, so its delays get twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
# Same reason as the early derate above.
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Mode
# The tester holds test_mode high for the whole scan session. scan_en stays a timed input, so that shift, capture
# and the clock gates' test enables are all timed.
set_case_analysis 1 [get_ports test_mode]

# Boundary
# Timing views are written with sdc_views set, because a driving cell would be counted into every arc of the model.
if {![info exists ::sdc_views] || !$::sdc_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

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

# Every port has the tester's 4.0 ns budget. aclk reaches only the test clock
# multiplexer's unselected input in this mode and takes the budget like any
# other input, so that no input is left unconstrained.
port_budget $core 4000 \
    {meas_valid meas_data meas_group meas_tx meas_beat chest_valid chest_data chest_chain chest_group chest_last \
     cal_ready test_mode scan_en scan_in aclk} \
    {meas_ready chest_ready cal_valid cal_data cal_chain cal_group cal_last scan_out}
port_budget $core 4000 \
    {s_axi_awvalid s_axi_awaddr s_axi_wvalid s_axi_wdata s_axi_wstrb s_axi_bready s_axi_arvalid s_axi_araddr s_axi_rready} \
    {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp s_axi_arready s_axi_rvalid s_axi_rdata s_axi_rresp irq}

# Resets
# rst_n is asserted asynchronously. It reaches only the clk synchronizer's clear pins and, through its first two
# stages, the forced-low handshake outputs, and must get there within one clk period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
# Release of rst_n is retimed by its synchronizer, so the raw port has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# aresetn is asserted asynchronously. It reaches only the aclk synchronizer's clear pins and, through its first two
# stages, the forced-low AXI4-Lite handshake outputs and irq, and must get there within one shift period.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports aresetn]
# Release of aresetn is retimed by its synchronizer, so the raw port has no hold requirement.
set_false_path -hold -from [get_ports aresetn]
