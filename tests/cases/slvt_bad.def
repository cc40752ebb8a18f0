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
COMPONENTS 11 ;
    - gate_0 NAND2x1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
    - gate_1 NAND2x1_ASAP7_75t_SL + PLACED ( 216 0 ) N ;
    - gate_2 NAND2x1_ASAP7_75t_SL + PLACED ( 432 0 ) N ;
    - gate_3 NAND2x1_ASAP7_75t_SL + PLACED ( 648 0 ) N ;
    - gate_4 NAND2x1_ASAP7_75t_R + PLACED ( 864 0 ) N ;
    - gate_5 NAND2x1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - gate_6 NAND2x1_ASAP7_75t_R + PLACED ( 1296 0 ) N ;
    - gate_7 NAND2x1_ASAP7_75t_R + PLACED ( 1512 0 ) N ;
    - gate_8 NAND2x1_ASAP7_75t_R + PLACED ( 1728 0 ) N ;
    - gate_9 NAND2x1_ASAP7_75t_R + PLACED ( 1944 0 ) N ;
    - fill_0 FILLER_ASAP7_75t_R + PLACED ( 3000 270 ) N ;
END COMPONENTS
END DESIGN
