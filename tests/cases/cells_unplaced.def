# Approved cells under names or masters that no class rule takes: an unknown
# prefix, a hold name on a logic gate, and a register copied by repair
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_unplaced ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - u_apply._05249_ INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + FIXED ( 1000 0 ) N ;
    - spare_buffer_0 BUFx2_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - hold7 NAND2x1_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
    - remap5 DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
END COMPONENTS
END DESIGN
