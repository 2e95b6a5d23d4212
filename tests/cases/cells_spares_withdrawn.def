# As cells_spares.def, but the spare inverter is a withdrawn one (INVxp33)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_spares_withdrawn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 27 ;
    - u_smoother.window\[3\]\[2\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - cal_valid$_SDFF_PPN_ SDFHx1_ASAP7_75t_L + PLACED ( 1000 0 ) N ;
    - g_lane\[0\].u_lane._24051_ INVx2_ASAP7_75t_L + PLACED ( 2000 0 ) N ;
    - _4393_ BUFx2_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - scan_out_gate_0 AND2x2_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - u_clkrst._19_ ICGx1_ASAP7_75t_R + PLACED ( 5000 0 ) N ;
    - clkbuf_leaf_0_clk BUFx16f_ASAP7_75t_L + PLACED ( 6000 0 ) N ;
    - memory_clock_leaf_u_bank_g_bank_0__u_sram_u_macro BUFx16f_ASAP7_75t_L + PLACED ( 7000 0 ) N ;
    - memory_clock_root_buffer BUFx16f_ASAP7_75t_L + PLACED ( 8000 0 ) N ;
    - clock_delay21913 BUFx4f_ASAP7_75t_L + PLACED ( 9000 0 ) N ;
    - aclk_align21917 BUFx4f_ASAP7_75t_L + PLACED ( 10000 0 ) N ;
    - rebuffer10000 INVx4_ASAP7_75t_R + PLACED ( 11000 0 ) N ;
    - load_slew19086 BUFx4_ASAP7_75t_R + PLACED ( 12000 0 ) N ;
    - remap20035 OR2x2_ASAP7_75t_R + PLACED ( 13000 0 ) N ;
    - input18783 BUFx3_ASAP7_75t_SL + PLACED ( 14000 0 ) N ;
    - output18986 BUFx3_ASAP7_75t_SL + PLACED ( 15000 0 ) N ;
    - port_buffer_scan_out_0 BUFx2_ASAP7_75t_R + PLACED ( 16000 0 ) N ;
    - hold23285 BUFx4_ASAP7_75t_R + PLACED ( 17000 0 ) N ;
    - TAP_TAPCELL_ROW_0_832 TAPCELL_ASAP7_75t_R + FIXED ( 18000 0 ) N ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_R + FIXED ( 19000 0 ) N ;
    - FILLER_0_10 FILLER_ASAP7_75t_R + FIXED ( 0 5000 ) N ;
    - DECAP_0_11 DECAPx2_ASAP7_75t_SL + FIXED ( 1000 5000 ) N ;
    - u_bank.g_bank\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 2000 5000 ) N ;
    - spare_c00_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 3000 5000 ) N ;
    - spare_c00_inv_1 INVxp33_ASAP7_75t_R + FIXED ( 4000 5000 ) N ;
    - spare_c00_ao22_0 AO22x1_ASAP7_75t_R + FIXED ( 5000 5000 ) N ;
    - spare_c00_dff_clk_0 SDFHx1_ASAP7_75t_R + FIXED ( 6000 5000 ) N ;
END COMPONENTS
END DESIGN
