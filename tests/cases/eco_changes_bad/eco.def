VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mxe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 12000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 400 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 400 BY 1 STEP 54 0 ;
COMPONENTS 55 ;
    - u_sram.u_macro fakeram_256x64 + FIXED ( 12000 5000 ) N ;
    - _0_ NAND2x2_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - _1_ NAND2x2_ASAP7_75t_R + PLACED ( 2430 2160 ) N ;
    - _2_ NAND2x2_ASAP7_75t_R + PLACED ( 2700 2160 ) N ;
    - _3_ NAND2x1_ASAP7_75t_R + PLACED ( 2970 2160 ) N ;
    - _4_ NAND2x1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - _5_ NAND2x1_ASAP7_75t_R + PLACED ( 3510 2160 ) N ;
    - _6_ NAND2x1_ASAP7_75t_R + PLACED ( 3780 2160 ) N ;
    - _7_ NAND2x1_ASAP7_75t_R + PLACED ( 4050 2160 ) N ;
    - _8_ NAND2x1_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - _9_ NAND2x1_ASAP7_75t_R + PLACED ( 4590 2160 ) N ;
    - _10_ NAND2x1_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
    - _11_ NAND2x1_ASAP7_75t_R + PLACED ( 5130 2160 ) N ;
    - _12_ NAND2x1_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
    - _13_ NAND2x1_ASAP7_75t_R + PLACED ( 5670 2160 ) N ;
    - _14_ NAND2x1_ASAP7_75t_R + PLACED ( 5940 2160 ) N ;
    - _15_ NAND2x1_ASAP7_75t_R + PLACED ( 6210 2160 ) N ;
    - _16_ NAND2x1_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - _17_ NAND2x1_ASAP7_75t_R + PLACED ( 6750 2160 ) N ;
    - _18_ NAND2x1_ASAP7_75t_R + PLACED ( 7020 2160 ) N ;
    - _19_ NAND2x1_ASAP7_75t_R + PLACED ( 7290 2160 ) N ;
    - _20_ NAND2x1_ASAP7_75t_R + PLACED ( 2160 2430 ) N ;
    - _21_ NAND2x1_ASAP7_75t_R + PLACED ( 2430 2430 ) N ;
    - _22_ NAND2x1_ASAP7_75t_R + PLACED ( 2700 2430 ) N ;
    - _23_ NAND2x1_ASAP7_75t_R + PLACED ( 2970 2430 ) N ;
    - _24_ NAND2x1_ASAP7_75t_R + PLACED ( 3240 2430 ) N ;
    - _25_ NAND2x1_ASAP7_75t_R + PLACED ( 3510 2430 ) N ;
    - _26_ NAND2x1_ASAP7_75t_R + PLACED ( 3780 2430 ) N ;
    - _27_ NAND2x1_ASAP7_75t_R + PLACED ( 4050 2430 ) N ;
    - _28_ NAND2x1_ASAP7_75t_R + PLACED ( 4320 2430 ) N ;
    - _29_ NAND2x1_ASAP7_75t_R + PLACED ( 4590 2430 ) N ;
    - _30_ NAND2x1_ASAP7_75t_R + PLACED ( 4860 2430 ) N ;
    - _31_ NAND2x1_ASAP7_75t_R + PLACED ( 5130 2430 ) N ;
    - _32_ NAND2x1_ASAP7_75t_R + PLACED ( 5400 2430 ) N ;
    - _33_ NAND2x1_ASAP7_75t_R + PLACED ( 5670 2430 ) N ;
    - _34_ NAND2x1_ASAP7_75t_R + PLACED ( 5940 2430 ) N ;
    - _35_ NAND2x1_ASAP7_75t_R + PLACED ( 6210 2430 ) N ;
    - _36_ NAND2x1_ASAP7_75t_R + PLACED ( 6480 2430 ) N ;
    - _37_ NAND2x1_ASAP7_75t_R + PLACED ( 6750 2430 ) N ;
    - _38_ NAND2x1_ASAP7_75t_R + PLACED ( 7020 2430 ) N ;
    - _39_ NAND2x1_ASAP7_75t_R + PLACED ( 7290 2430 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2430 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2700 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + FIXED ( 2160 2970 ) N ;
    - FILLER_ECO_0 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 20000 2160 ) N ;
    - FILLER_ECO_1 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 20054 2160 ) N ;
    - FILLER_ECO_2 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 20108 2160 ) N ;
    - FILLER_ECO_3 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 20162 2160 ) N ;
    - FILLER_ECO_4 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 20216 2160 ) N ;
    - FILLER_ECO_5 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 20270 2160 ) N ;
    - FILLER_ECO_6 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 20324 2160 ) N ;
    - FILLER_ECO_7 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 20378 2160 ) N ;
    - FILLER_ECO_8 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 20432 2160 ) N ;
    - FILLER_ECO_9 FILLER_ASAP7_75t_L + SOURCE DIST + PLACED ( 20486 2160 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 5000 ) N ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 6216 ) N ;
    - op_ready + NET op_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 12 7000 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 8540 4000 ) ( 9540 5000 ) ;
END BLOCKAGES
END DESIGN
