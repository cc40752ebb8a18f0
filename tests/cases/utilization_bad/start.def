VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ulrx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 1620 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 0 1080 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 0 1350 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) FS ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - gate_0 NAND2x1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 4000 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 3000 0 ) N ;
END COMPONENTS
END DESIGN
