# The layout of utilization_pass.def after its spare cells were placed: only the
# two spare cells (0.41 um2) count, the other components are there already
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN utilization_spares ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 42444 86400 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 786 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t 0 86130 FS DO 786 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - memory_west fakeram_256x128 + FIXED ( 0 2400 ) FN ;
    - gate_0 ICGx8DC_ASAP7_75t_R + PLACED ( 108 0 ) N ;
    - spare_c00_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 30000 0 ) N ;
    - spare_c00_dff_clk_0 SDFHx1_ASAP7_75t_R + FIXED ( 30216 0 ) N ;
END COMPONENTS
END DESIGN
