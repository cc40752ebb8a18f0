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
COMPONENTS 12 ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 270 0 ) N ;
    - flop_16 SDFHx1_ASAP7_75t_R + PLACED ( 0 270 ) N ;
    - flop_17 SDFHx1_ASAP7_75t_R + PLACED ( 270 270 ) N ;
    - flop_32 SDFHx1_ASAP7_75t_R + PLACED ( 0 540 ) N ;
    - flop_33 SDFHx1_ASAP7_75t_R + PLACED ( 270 540 ) N ;
    - flop_48 SDFHx1_ASAP7_75t_R + PLACED ( 0 810 ) N ;
    - flop_49 SDFHx1_ASAP7_75t_R + PLACED ( 270 810 ) N ;
    - flop_64 SDFHx1_ASAP7_75t_R + PLACED ( 0 1080 ) N ;
    - flop_65 SDFHx1_ASAP7_75t_R + PLACED ( 270 1080 ) N ;
    - flop_80 SDFHx1_ASAP7_75t_R + PLACED ( 0 1350 ) N ;
    - flop_81 SDFHx1_ASAP7_75t_R + PLACED ( 270 1350 ) N ;
END COMPONENTS
END DESIGN
