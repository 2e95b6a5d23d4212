VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cells_withdrawn ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
VIAS 1 ;
    - VIA12_1 + VIARULE M1_M2 + CUTSIZE 18 18 + LAYERS M1 V1 M2 + CUTSPACING 18 18 + ENCLOSURE 0 0 0 0 ;
END VIAS
COMPONENTS 4 ;
    - TAP_TAPCELL_ROW_0_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - u_core\[0\]/u_nand NAND2x1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_major MAJx2_ASAP7_75t_L + PLACED ( 3000 0 ) FS ;
END COMPONENTS
END DESIGN
