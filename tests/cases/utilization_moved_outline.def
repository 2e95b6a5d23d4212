# The pass case with its die 0.324 um wider, off the frozen outline
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_pass ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 42768 86400 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 786 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 0 86130 FS DO 786 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - memory_west fakeram_256x128 + FIXED ( 0 2400 ) FN ;
    - memory_east fakeram_256x128 + FIXED ( 25720 2400 ) N ;
    - tap_west TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
    - gate_0 ICGx8DC_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - gate_1 ICGx8DC_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - gate_2 ICGx8DC_ASAP7_75t_R + PLACED ( 5292 0 ) N ;
    - gate_3 ICGx8DC_ASAP7_75t_R + PLACED ( 7884 0 ) N ;
    - gate_4 ICGx8DC_ASAP7_75t_R + PLACED ( 10476 0 ) N ;
    - gate_5 ICGx8DC_ASAP7_75t_R + PLACED ( 13068 0 ) N ;
    - gate_6 ICGx8DC_ASAP7_75t_R + PLACED ( 15660 0 ) N ;
    - gate_7 ICGx8DC_ASAP7_75t_R + PLACED ( 18252 0 ) N ;
    - gate_8 ICGx8DC_ASAP7_75t_R + PLACED ( 20844 0 ) N ;
    - gate_9 ICGx8DC_ASAP7_75t_R + PLACED ( 23436 0 ) N ;
    - gate_10 ICGx8DC_ASAP7_75t_R + PLACED ( 26028 0 ) N ;
    - gate_11 ICGx8DC_ASAP7_75t_R + PLACED ( 28620 0 ) N ;
    - flop SDFHx1_ASAP7_75t_R + PLACED ( 31212 0 ) N ;
    - xor XOR2x1_ASAP7_75t_R + PLACED ( 32562 0 ) N ;
    - nand NAND2x1_ASAP7_75t_R + PLACED ( 33210 0 ) N ;
    - tap_east TAPCELL_ASAP7_75t_R + FIXED ( 42336 0 ) N ;
END COMPONENTS
END DESIGN
