# The passing layout with a buffer of a repair name that no rule knows, and
# a buffer of a clock-tree name that drives a data net
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN power_unclassed ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 50000 30000 ) ;
COMPONENTS 17 ;
    - clkbuf_0_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1000 540 ) N ;
    - u_core._10_ ICGx1_ASAP7_75t_R + PLACED ( 2000 540 ) N ;
    - memory_clock_leaf_u_bank_u_sram_u_macro BUFx4_ASAP7_75t_R + PLACED ( 3000 540 ) N ;
    - u_core.q\[0\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 1080 ) S ;
    - u_core._20_ NAND2x1_ASAP7_75t_R + PLACED ( 5000 1080 ) S ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6000 1080 ) S ;
    - rebuffer2 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 7000 1080 ) S ;
    - load_slew3 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 8000 1080 ) S ;
    - input4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 9000 1080 ) S ;
    - spare_c00_dff_clk_0 DFFHQNx1_ASAP7_75t_R + FIXED ( 10000 1620 ) N ;
    - spare_c00_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 11000 1620 ) N ;
    - spare_c00_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 12000 1620 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 13000 0 ) N ;
    - split5 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 14000 1080 ) S ;
    - clkbuf_1_clk BUFx4_ASAP7_75t_R + SOURCE TIMING + PLACED ( 15000 1080 ) S ;
    - u_bank.u_sram.u_macro fakeram_256x128 + FIXED ( 20000 10000 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 49990 15000 ) W ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 10000 10 ) S ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK
      + ROUTED M4 ( 49990 15000 ) ( 1000 * )
      NEW M2 ( 1000 15000 ) ( * 540 ) ;
    - clknet_0_clk ( clkbuf_0_clk Y ) ( u_core._10_ CLK ) ( memory_clock_leaf_u_bank_u_sram_u_macro A )
      ( spare_c00_dff_clk_0 CLK ) + USE CLOCK
      + ROUTED M2 ( 1000 540 ) ( 10000 * ) ;
    - u_core.gclk ( u_core._10_ GCLK ) ( u_core.q\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - memory_clock_leaf ( memory_clock_leaf_u_bank_u_sram_u_macro Y ) ( u_bank.u_sram.u_macro clk ) + USE CLOCK ;
    - din ( PIN din ) ( input4 A ) + USE SIGNAL ;
    - net4 ( input4 Y ) ( hold1 A ) + USE SIGNAL ;
    - _0001_ ( hold1 Y ) ( u_core._20_ A ) ( u_core._10_ ENA ) + USE SIGNAL
      + ROUTED M2 ( 6000 1080 ) ( 5000 * ) ;
    - _0002_ ( u_core._20_ Y ) ( rebuffer2 A ) ( split5 A ) + USE SIGNAL ;
    - _0003_ ( split5 Y ) ( clkbuf_1_clk A ) + USE SIGNAL ;
    - spare_c00_tielo_0_net ( spare_c00_tielo_0 L ) ( spare_c00_nand2_0 A ) ( spare_c00_nand2_0 B )
      ( spare_c00_dff_clk_0 D ) + USE SIGNAL ;
END NETS
END DESIGN
