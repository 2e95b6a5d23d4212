# Physical flow settings for rcal, by stage
#
# Plain "set name value" lines only: scripts/check_floorplan.py reads this
# file too and refuses anything else.

# Libraries
set site asap7sc7p5t
set cell_vts {R L SL}
set tech_lef asap7_tech_1x_201209.lef
set memory_master fakeram_256x128
set liberty_slow {
    asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
    asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
    asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
    asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
    asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
    fakeram_256x128.lib
}

# Timing
set derate_early 0.95
set derate_late 1.05
set setup_wns_goal_ps -62

# Floorplan
set utilization 0.52
set aspect_ratio 4.0
set outline_step_y 2.16
set outline_step_x 0.432
set channel_width 9.0
set halo_pin_face 4.5
set halo_south 2.0
# The memory row stands this far below the north edge, on the M4 track grid,
# so that three rows above it hold each memory's clock buffer next to its
# clock pin (block specification, section "Memory clock pins")
set north_strip_height 0.96
set east_column_min 10.0
# Width and height in um and the largest fill in % of a thinned area at the
# column's south-west corner, or nothing
set column_corner_keepout {}
set lanes_checked {1 2 3}
# Spare cells join after global placement, so an outline derived from the
# netlist leaves room for them: 2.1% of the cell area, their share in rcal's
# run route-7
set spare_area_share 0.021

# Width and height in um, frozen with the RTL at the outline that the
# synthesized area gave
set outline_frozen {457.488 112.320}

# Units by instance name, matched without the netlist's escapes: group 1
# of each pattern is the bank, coefficient memory or lane index
set bank_pattern {g_bank\[(\d+)\][./]u_sram}
set coef_pattern {g_mem\[(\d+)\][./]u_sram}
set lane_pattern {g_lane\[(\d+)\]}

# Memory row, west to east: banks of chains 0 to 3, set A, set B, chains 4
# to 7. Coefficient memory k holds set k/2, chains 0 to 3 when k is even.
set memory_row {
    bank:0 bank:1 bank:2 bank:3 bank:4 bank:5 bank:6 bank:7
    coef:0 coef:1 coef:2 coef:3
    bank:8 bank:9 bank:10 bank:11 bank:12 bank:13 bank:14 bank:15
}

# Pins
# Every signal pin keeps release 1.2's layer, shape and place, because the
# SoC instantiates the block three times with one pinout. The edge rules
# below are what the floorplan check holds the table to.
set pin_table flow/pins_release_1_2.txt
set pins_south {meas_* chest_*}
set pins_north {cal_*}
set pins_east {s_axi_* irq clk aclk rst_n aresetn test_mode scan_en scan_in* scan_out*}
set pins_south_span 0.3
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_layers_north {M5 M7}

# Power grid
set rail_width 0.018
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
set mesh_width 1.6
set mesh_spacing 1.6
set m8_pitch 21.6
set m8_offset 4.0
set m9_pitch 21.6
set m9_offset 4.0
set cut_pitch_m6_m7 0.078
set cut_pitch_m8_m9 0.114
set stack_rows_m5_m8 8
set m8_resistance 8.4e-3
set m9_resistance 8.9e-3

# IR drop estimate behind the clock tree
set supply_slow 0.63
set memory_power 0.002
set ir_activity 0.1

# Taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
set scan_chains_clk 15
set scan_chains_aclk 1
set scan_clock_main clk
set scan_clock_other aclk
set scan_keep_patterns {*u_reset_sync_*async_stage*}
set scan_not_last_patterns {*u_reset_sync_*}
set scan_gate_master AND2x2_ASAP7_75t_R
# In scan test the aclk domain runs on clk through this multiplexer, whose
# A1 takes aclk and B1 clk
set clock_mux_pattern {*u_aclk_mux?u_mux}
set clock_mux_functional_pin A1
set clock_mux_test_pin B1
# aclk's tree is aligned to clk's on the registers' means, or, with
# crossings, further to balance hold between the domains (flow/cts.tcl)
set aclk_alignment crossings

# Clock tree
# The memories' clocks lead the registers' mean by this much in ps at FF,
# within 6 ps, for the memory inputs' hold there (block specification,
# "Memory hold"). The lead at SS comes out about twice as large and binds the
# memory read paths' hold at SS: on rcal's route-12 placement 67.5 ps at FF
# put it at 150.5 ps and cost 389 hold buffers on the read paths, 58.9 ps
# put it at 132.2 ps and cost one.
set memory_lead 62.0

# Spare cells
# Each kind is a name, a master without its flavour and a count for every
# cluster. The kit gives TIELOx1 no capacitance limit, so a tie is held to
# half of the 46.08 fF that the kit's x1 outputs may drive at SS: the 21
# heaviest tied pins of a cluster take 18.1 fF of that, which leaves about
# 5 fF for the tie net's wire. The tie-high stands with its output open,
# for a fix that must hold an unused input of an AND-type spare high. The
# sites keep spare_margin inside the reach, because legalisation moved a
# cluster's cells up to 2.0 um from its site.
set spare_reach 15.0
set spare_margin 2.0
set spare_vt R
set spare_kinds {inv INVx1 2 buf BUFx2 1 nand2 NAND2x1 1 nor2 NOR2x1 1 and2 AND2x2 1 or2 OR2x2 1 ao22 AO22x1 1 oai22 OAI22x1 1 oa21 OA21x2 1 ao21 AO21x1 1 and4 AND4x1 1 xor2 XOR2x1 1 dff_clk SDFHx1 1}
set spare_kinds_aclk {dff_aclk SDFHx1 1}
set spare_kinds_extra {dff_clk SDFHx1 1 and2 AND2x2 1}
set spare_extra_units {lane gather}
set spare_tie TIELOx1
set spare_tie_pins 21
set spare_tie_load_ff 23.0
set spare_tie_high TIEHIx1

# Placement
set place_density 0.62
# 1: detailed placement takes out the buffers that timing-driven placement
# and the first electrical repair put in, before setup repair (see
# flow/detail_place.tcl)
set placement_buffer_removal 1
# 1: global placement times scan_en's setup at the core period, which the
# later stages leave to electrical repair (flow/common.tcl). On rcal that
# draws the scan flip-flops together: without it route-12's clock tree took
# 1,189 buffers and 4.25 mW, with it 1,048 buffers and 4.00 mW
set global_place_scan_enable_setup 1
# Each slice's exponent flip-flops, matched without the netlist's escapes,
# stand this far in um below the south halo of the memory whose read data
# they load
set exponent_register_pattern {u_slice[./]top_q\[[0-3]\]}
set exponent_mouth_depth 3.0
# The lane core's guide takes the east column and the strip east of about
# 385 um, where the core settled in run route-2
set core_guide_strip 40.0
set port_buffer_reach 40.0
set routing_layer_min M2
set routing_layer_max M7
set clock_layer_min M4

# ECO
# Hold targets in ps by scene: the 8 ps that every end keeps at sign-off,
# plus the most by which the stage's timing read hold better than sign-off
# on the worst ends of each view, rounded up (0.1 ps on rcal2's first
# layout, run hold-3). The stage repairs and routes again, up to
# eco_rounds times, until no end is under its target.
set eco_hold_targets {slow 9 fast 9 shift_fast 9}
# Ends from an input port take this much more in ps, where the flow picks
# another reference register for the ports' budgets than sign-off. On rcal2's
# trial layout D the flow read the shift ports' hold ends at FF up to 11.5 ps
# better than sign-off, and the functional ones up to 2.5 ps.
set eco_port_hold_offsets {fast 3 shift_fast 12}
# A round's routing can also stretch a net past a slew limit: on rcal2-route-5
# the third round's routing left two such pins, where the second had left
# none, so a fourth round is allowed.
set eco_rounds 4
# ps added to the repair's margin in each round after the first
set eco_round_margin_step 1
