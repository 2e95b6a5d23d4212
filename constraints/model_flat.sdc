# rcal constraints inside the block, read by the flat session only, in ps and fF

# These follow the functional constraints and must change with them. The
# model folds them into its arcs, so the session that reads the model has
# no object to set them on.

# Memory derates
# The SRAM comes with a typical view only, so its delays get twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Resets
# rst_n is asserted asynchronously and must reach the clk synchronizer's clear pins within one clk period.
set_max_delay -ignore_clock_latency 1250 -from [get_ports rst_n]
# Release of rst_n is retimed by its synchronizer, so the raw port has no hold requirement.
set_false_path -hold -from [get_ports rst_n]
# aresetn is asserted asynchronously and must reach the aclk synchronizer's clear pins within one aclk period.
set_max_delay -ignore_clock_latency 2500 -from [get_ports aresetn]
# Release of aresetn is retimed by its synchronizer, so the raw port has no hold requirement.
set_false_path -hold -from [get_ports aresetn]
