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
set east_column_min 10.0
set lanes_checked {1 2 3}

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
set pins_south {meas_* chest_*}
set pins_north {cal_*}
set pins_east {s_axi_* irq clk aclk rst_n aresetn test_mode scan_en scan_in* scan_out*}
set pins_south_span 0.3
set pin_min_distance 0.5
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

# Placement
set place_density 0.62
set core_guide_strip 70.0
set port_buffer_reach 40.0
set routing_layer_min M2
set routing_layer_max M7
set clock_layer_min M4
