VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mxe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 150000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 5400 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 5400 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 5400 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 5400 BY 1 STEP 54 0 ;
COMPONENTS 22 ;
    - g_win\[0\].g_bank\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 2160 105000 ) S ;
    - g_win\[0\].g_bank\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 28880 105000 ) FS ;
    - g_win\[0\].g_bank\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 47760 105000 ) S ;
    - g_win\[0\].g_bank\[3\].u_sram.u_macro fakeram_256x64 + FIXED ( 74480 105000 ) FS ;
    - g_win\[0\].g_bank\[4\].u_sram.u_macro fakeram_256x64 + FIXED ( 93360 105000 ) S ;
    - g_win\[0\].g_bank\[5\].u_sram.u_macro fakeram_256x64 + FIXED ( 120080 105000 ) FS ;
    - g_win\[0\].g_bank\[6\].u_sram.u_macro fakeram_256x64 + FIXED ( 138960 105000 ) S ;
    - g_win\[0\].g_bank\[7\].u_sram.u_macro fakeram_256x64 + FIXED ( 165680 105000 ) FS ;
    - g_win\[1\].g_bank\[0\].u_sram.u_macro fakeram_256x64 + FIXED ( 2160 2160 ) N ;
    - g_win\[1\].g_bank\[1\].u_sram.u_macro fakeram_256x64 + FIXED ( 28880 2160 ) N ;
    - g_win\[1\].g_bank\[2\].u_sram.u_macro fakeram_256x64 + FIXED ( 47760 2160 ) FN ;
    - g_win\[1\].g_bank\[3\].u_sram.u_macro fakeram_256x64 + FIXED ( 74480 2160 ) N ;
    - g_win\[1\].g_bank\[4\].u_sram.u_macro fakeram_256x64 + FIXED ( 93360 2160 ) FN ;
    - g_win\[1\].g_bank\[5\].u_sram.u_macro fakeram_256x64 + FIXED ( 120080 2160 ) N ;
    - g_win\[1\].g_bank\[6\].u_sram.u_macro fakeram_256x64 + FIXED ( 138960 2160 ) FN ;
    - g_win\[1\].g_bank\[7\].u_sram.u_macro fakeram_256x64 + FIXED ( 165680 2160 ) N ;
    - u_coef_sram0.u_macro fakeram_256x128 + FIXED ( 263000 60000 ) N ;
    - u_coef_sram1.u_macro fakeram_256x128 + FIXED ( 263000 2160 ) N ;
    - keepout_cell INVx1_ASAP7_75t_R + PLACED ( 101000 75000 ) N ;
    - u_chain.first SDFHx1_ASAP7_75t_R + PLACED ( 150000 70000 ) N ;
    - u_chain.last SDFHx1_ASAP7_75t_R + PLACED ( 152000 70000 ) N ;
    - u_plain.flop DFFHQNx1_ASAP7_75t_R + PLACED ( 154000 70000 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 160000 0 ) N ;
    - op_valid + NET op_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 120000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 170000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 84 )
        + FIXED ( 172000 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -70000 ) ( 800 70000 )
        + FIXED ( 150000 75000 ) N ;
END PINS
BLOCKAGES 3 ;
    - LAYER M1 RECT ( 20000 20000 ) ( 35000 35000 ) ;
    - LAYER M2 RECT ( 20000 20000 ) ( 35000 35000 ) ;
    - PLACEMENT RECT ( 95000 67500 ) ( 110000 82500 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 2160 75060 ) ( 297840 75060 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ( u_chain.first CLK ) ( u_chain.last CLK ) ( u_plain.flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_chain.first SI ) + USE SIGNAL ;
    - chain_q ( u_chain.first QN ) ( u_chain.last SI ) + USE SIGNAL ;
    - scan_out[0] ( u_chain.last QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - op_valid ( PIN op_valid ) ( u_plain.flop D ) + USE SIGNAL
      + ROUTED M8 ( 120000 0 ) ( 120000 5000 ) ;
END NETS
END DESIGN
