# As spare_pass.def, with a north input's port buffer in the strip above the
# memory row, 80 um from every spare, which the reach leaves out
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_north_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 10000 ) ;
COMPONENTS 38 ;
    - g_lane\[0\].u_lane._101_ NAND2x1_ASAP7_75t_R + PLACED ( 1000 540 ) N ;
    - g_lane\[0\].u_lane._102_ INVx1_ASAP7_75t_L + PLACED ( 6000 2700 ) N ;
    - g_lane\[0\].u_lane.g_slice\[2\].opa\[3\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 12000 1080 ) N ;
    - g_lane\[0\].u_lane._103_ AO22x1_ASAP7_75t_R + PLACED ( 18000 5400 ) FS ;
    - u_gather._104_ NOR2x1_ASAP7_75t_R + PLACED ( 20000 8100 ) N ;
    - u_apply._105_ INVx1_ASAP7_75t_R + PLACED ( 3000 8100 ) N ;
    - u_apply._201_ NAND2x1_ASAP7_75t_R + PLACED ( 26000 540 ) N ;
    - u_apply._202_ INVx1_ASAP7_75t_R + PLACED ( 32000 8100 ) N ;
    - u_apply.valid$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 38000 2700 ) N ;
    - u_regs.ctrl\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 44000 5400 ) FS ;
    - u_regs._203_ AO22x1_ASAP7_75t_R + PLACED ( 45000 8100 ) N ;
    - u_clkrst._19_ ICGx1_ASAP7_75t_R + PLACED ( 30000 5400 ) FS ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + PLACED ( 45000 1080 ) N ;
    - clkbuf_0_aclk BUFx4_ASAP7_75t_R + PLACED ( 45000 2160 ) N ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + FIXED ( 30000 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 49000 0 ) N ;
    - u_bank.g_bank\[0\].u_sram.u_macro fakeram_256x128 + FIXED ( 60000 0 ) N ;
    - spare_c00_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 9000 3780 ) N ;
    - spare_c00_tiehi_0 TIEHIx1_ASAP7_75t_R + FIXED ( 10800 3780 ) N ;
    - spare_c00_tielo_1 TIELOx1_ASAP7_75t_R + FIXED ( 9216 3780 ) N ;
    - spare_c00_inv_0 INVx1_ASAP7_75t_R + FIXED ( 9486 3780 ) N ;
    - spare_c00_inv_1 INVx1_ASAP7_75t_R + FIXED ( 9702 3780 ) N ;
    - spare_c00_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 9972 3780 ) N ;
    - spare_c00_ao22_0 AO22x1_ASAP7_75t_R + FIXED ( 10350 3780 ) N ;
    - spare_c00_dff_clk_0 SDFHx1_ASAP7_75t_R + FIXED ( 9000 4050 ) FS ;
    - spare_c00_dff_clk_1 SDFHx1_ASAP7_75t_R + FIXED ( 10422 4050 ) FS ;
    - spare_c00_and2_0 AND2x2_ASAP7_75t_R + FIXED ( 11826 4050 ) FS ;
    - spare_c01_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 34000 3780 ) N ;
    - spare_c01_tiehi_0 TIEHIx1_ASAP7_75t_R + FIXED ( 35800 3780 ) N ;
    - spare_c01_tielo_1 TIELOx1_ASAP7_75t_R + FIXED ( 34216 3780 ) N ;
    - spare_c01_inv_0 INVx1_ASAP7_75t_R + FIXED ( 34486 3780 ) N ;
    - spare_c01_inv_1 INVx1_ASAP7_75t_R + FIXED ( 34702 3780 ) N ;
    - spare_c01_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 34972 3780 ) N ;
    - spare_c01_ao22_0 AO22x1_ASAP7_75t_R + FIXED ( 35350 3780 ) N ;
    - spare_c01_dff_clk_0 SDFHx1_ASAP7_75t_R + FIXED ( 34000 4050 ) FS ;
    - spare_c01_dff_aclk_0 SDFHx1_ASAP7_75t_R + FIXED ( 35422 4050 ) FS ;
    - PHY_EDGE_ROW_0_Left_0 TAPCELL_ASAP7_75t_R + FIXED ( 30108 0 ) N ;
    - input12 BUFx3_ASAP7_75t_SL + FIRM ( 61000 84300 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 50000 1000 ) W ;
    - aclk + NET aclk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 50000 2000 ) W ;
    - cal_ready + NET cal_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + FIXED ( 61000 90000 ) N ;
END PINS
NETS 14 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - aclk ( PIN aclk ) ( clkbuf_0_aclk A ) + USE CLOCK ;
    - cal_ready ( PIN cal_ready ) ( input12 A ) + USE SIGNAL ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( g_lane\[0\].u_lane.g_slice\[2\].opa\[3\]$_DFF_P_ CLK ) ( u_clkrst._19_ CLK )
      ( spare_c00_dff_clk_0 CLK ) ( spare_c00_dff_clk_1 CLK ) ( spare_c01_dff_clk_0 CLK ) + USE CLOCK
      + ROUTED M4 ( 45100 1200 ) ( 9000 * )
      NEW M3 ( 9000 1200 ) ( * 4100 ) ;
    - clknet_0_aclk ( clkbuf_0_aclk Y ) ( u_regs.ctrl\[0\]$_DFF_P_ CLK ) ( spare_c01_dff_aclk_0 CLK ) + USE CLOCK ;
    - gclk_apply ( u_clkrst._19_ GCLK ) ( u_apply.valid$_DFF_P_ CLK ) + USE CLOCK ;
    - _0001_ ( u_apply._201_ Y ) ( u_clkrst._19_ ENA ) ( u_apply._202_ A ) + USE SIGNAL ;
    - _0002_ ( g_lane\[0\].u_lane._101_ Y ) ( g_lane\[0\].u_lane._102_ A ) ( u_gather._104_ B ) + USE SIGNAL ;
    - spare_c00_tielo_0_net ( spare_c00_tielo_0 L ) ( spare_c00_inv_0 A ) ( spare_c00_inv_1 A ) ( spare_c00_nand2_0 A )
      ( spare_c00_nand2_0 B ) ( spare_c00_ao22_0 A1 ) ( spare_c00_ao22_0 A2 ) ( spare_c00_ao22_0 B1 ) ( spare_c00_ao22_0 B2 )
      + USE SIGNAL
      + ROUTED M2 ( 9000 3900 ) ( 12000 * ) ;
    - spare_c00_tielo_1_net ( spare_c00_tielo_1 L ) ( spare_c00_dff_clk_0 D ) ( spare_c00_dff_clk_0 SE ) ( spare_c00_dff_clk_0 SI )
      ( spare_c00_dff_clk_1 D ) ( spare_c00_dff_clk_1 SE ) ( spare_c00_dff_clk_1 SI ) ( spare_c00_and2_0 A ) ( spare_c00_and2_0 B )
      + USE SIGNAL
      + ROUTED M2 ( 9000 4008 ) ( 12000 * ) ;
    - spare_c01_tielo_0_net ( spare_c01_tielo_0 L ) ( spare_c01_inv_0 A ) ( spare_c01_inv_1 A ) ( spare_c01_nand2_0 A )
      ( spare_c01_nand2_0 B ) ( spare_c01_ao22_0 A1 ) ( spare_c01_ao22_0 A2 ) ( spare_c01_ao22_0 B1 ) ( spare_c01_ao22_0 B2 )
      + USE SIGNAL
      + ROUTED M2 ( 34000 3900 ) ( 37000 * ) ;
    - spare_c01_tielo_1_net ( spare_c01_tielo_1 L ) ( spare_c01_dff_clk_0 D ) ( spare_c01_dff_clk_0 SE ) ( spare_c01_dff_clk_0 SI )
      ( spare_c01_dff_aclk_0 D ) ( spare_c01_dff_aclk_0 SE ) ( spare_c01_dff_aclk_0 SI ) + USE SIGNAL
      + ROUTED M2 ( 34000 4008 ) ( 37000 * ) ;
    - spare_c01_inv_0_y ( spare_c01_inv_0 Y ) + USE SIGNAL ;
    - _0003_ ( u_regs._203_ Y ) ( u_apply._105_ A ) + USE SIGNAL ;
END NETS
END DESIGN
