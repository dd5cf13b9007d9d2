VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN gctx ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19980 9720 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 290 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 290 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 290 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 290 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 290 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 290 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 290 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 290 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 290 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 290 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 290 BY 1 STEP 54 0 ;
COMPONENTS 26 ;
    - flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_SL + PLACED ( 3564 2160 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_SL + PLACED ( 4968 2160 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_SL + PLACED ( 6372 2160 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_SL + PLACED ( 7776 2160 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_SL + PLACED ( 9180 2160 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_SL + PLACED ( 10584 2160 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_SL + PLACED ( 11988 2160 ) N ;
    - flop_8 SDFHx1_ASAP7_75t_SL + PLACED ( 13392 2160 ) N ;
    - flop_9 SDFHx1_ASAP7_75t_SL + PLACED ( 14796 2160 ) N ;
    - fast_0 INVx1_ASAP7_75t_SL + PLACED ( 2160 2430 ) FS ;
    - fast_1 INVx1_ASAP7_75t_SL + PLACED ( 2376 2430 ) FS ;
    - fast_2 INVx1_ASAP7_75t_SL + PLACED ( 2592 2430 ) FS ;
    - fast_3 INVx1_ASAP7_75t_SL + PLACED ( 2808 2430 ) FS ;
    - fast_4 INVx1_ASAP7_75t_SL + PLACED ( 3024 2430 ) FS ;
    - fast_5 INVx1_ASAP7_75t_SL + PLACED ( 3240 2430 ) FS ;
    - fast_6 INVx1_ASAP7_75t_SL + PLACED ( 3456 2430 ) FS ;
    - fast_7 INVx1_ASAP7_75t_SL + PLACED ( 3672 2430 ) FS ;
    - fast_8 INVx1_ASAP7_75t_SL + PLACED ( 3888 2430 ) FS ;
    - fast_9 INVx1_ASAP7_75t_SL + PLACED ( 4104 2430 ) FS ;
    - slow_0 INVx1_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
    - slow_1 INVx1_ASAP7_75t_R + PLACED ( 2376 2700 ) N ;
    - slow_2 INVx1_ASAP7_75t_R + PLACED ( 2592 2700 ) N ;
    - slow_3 INVx1_ASAP7_75t_R + PLACED ( 2808 2700 ) N ;
    - slow_4 INVx1_ASAP7_75t_R + PLACED ( 3024 2700 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 2160 2970 ) N ;
END COMPONENTS
END DESIGN
