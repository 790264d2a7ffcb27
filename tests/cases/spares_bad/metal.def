VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mxe ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 24000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 2160 4860 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 2160 5130 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 2160 5400 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 2160 5670 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 2160 5940 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 2160 6210 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 2160 6480 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 2160 6750 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 2160 7020 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 2160 7290 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 2160 7560 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 2160 7830 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 2160 8100 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 2160 8370 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 2160 8640 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 2160 8910 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 2160 9180 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 2160 9450 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 2160 9720 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 2160 9990 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 2160 10260 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 2160 10530 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 2160 10800 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 2160 11070 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 2160 11340 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 2160 11610 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 2160 11880 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 2160 12150 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 2160 12420 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 2160 12690 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 2160 12960 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 2160 13230 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 2160 13500 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 2160 13770 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 2160 14040 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 2160 14310 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 2160 14580 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 2160 14850 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 2160 15120 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 2160 15390 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 2160 15660 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 2160 15930 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 2160 16200 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 2160 16470 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 2160 16740 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 2160 17010 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 2160 17280 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 2160 17550 FS DO 660 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 2160 17820 N DO 660 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 2160 18090 FS DO 660 BY 1 STEP 54 0 ;
COMPONENTS 57 ;
    - spare_g00_hold TIELOx1_ASAP7_75t_R + FIXED ( 9990 4860 ) N ;
    - spare_g00_inv1_0 INVx1_ASAP7_75t_R + FIXED ( 10152 4860 ) N ;
    - spare_g00_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 10476 4860 ) N ;
    - spare_g00_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 10854 4860 ) N ;
    - spare_g00_ao21_0 AO21x1_ASAP7_75t_R + FIXED ( 11232 4860 ) N ;
    - spare_g00_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 8100 5130 ) FS ;
    - spare_g00_tie_high_0 TIEHIx1_ASAP7_75t_R + FIXED ( 9828 4860 ) N ;
    - spare_g01_hold TIELOx1_ASAP7_75t_R + FIXED ( 30024 4860 ) N ;
    - spare_ring_hold TIELOx1_ASAP7_75t_R + FIXED ( 19980 13770 ) FS ;
    - spare_ring_buf2_0 BUFx2_ASAP7_75t_R + FIXED ( 20142 13770 ) FS ;
    - spare_ring_tie_low_0 TIELOx1_ASAP7_75t_R + FIXED ( 20574 13770 ) FS ;
    - spare_ring_ring_flop_0 SDFHx2_ASAP7_75t_L + FIXED ( 18000 14310 ) FS ;
    - spare_ring_ring_flop_1 SDFHx1_ASAP7_75t_R + FIXED ( 21000 14310 ) FS ;
    - spare_ring_ring_flop_2 SDFHx1_ASAP7_75t_R + FIXED ( 19500 14580 ) N ;
    - u_issue.u_gate ICGx1_ASAP7_75t_R + PLACED ( 6000 5670 ) FS ;
    - u_issue.state_reg SDFHx1_ASAP7_75t_R + PLACED ( 6000 6210 ) FS ;
    - u_issue.u_pick INVx1_ASAP7_75t_R + PLACED ( 11502 4860 ) N ;
    - u_issue.u_next INVx1_ASAP7_75t_R + PLACED ( 7560 6210 ) FS ;
    - g_lane\[0\].u_lane.u_sum NAND2x1_ASAP7_75t_R + PLACED ( 26000 9720 ) N ;
    - u_ring.u_status NAND2x1_ASAP7_75t_R + PLACED ( 22500 14310 ) FS ;
    - ring_clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 17000 14850 ) FS ;
    - scan_enable_buffer BUFx2_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
    - scan_enable_inv_0 INVx1_ASAP7_75t_R + PLACED ( 12500 2160 ) N ;
    - scan_enable_inv_1 INVx1_ASAP7_75t_R + PLACED ( 13000 2160 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 9500 5400 ) N ;
    - hold2 HB1xp67_ASAP7_75t_R + PLACED ( 17500 14040 ) N ;
    - scan_out_inv_0 INVx1_ASAP7_75t_R + PLACED ( 23000 14580 ) N ;
    - scan_out_inv_1 INVx1_ASAP7_75t_R + PLACED ( 23500 14580 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2160 2160 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 30500 2160 ) N ;
    - spare_g01_inv1_0 INVx1_ASAP7_75t_R + FIXED ( 30186 4860 ) N ;
    - spare_g01_nor2_0 NOR2x1_ASAP7_75t_R + FIXED ( 30348 4860 ) N ;
    - spare_g01_flop_0 SDFHx1_ASAP7_75t_R + FIXED ( 29000 5130 ) FS ;
    - u_ring.u_revision.g_bit\[0\].u_high TIEHIx1_ASAP7_75t_R + FIXED ( 16000 16740 ) N ;
    - u_ring.u_revision.g_bit\[0\].u_low TIELOx1_ASAP7_75t_R + FIXED ( 16162 16740 ) N ;
    - u_ring.u_read_0 BUFx2_ASAP7_75t_R + PLACED ( 16000 17280 ) N ;
    - u_ring.u_revision.g_bit\[1\].u_high TIEHIx1_ASAP7_75t_R + FIXED ( 16400 16740 ) N ;
    - u_ring.u_revision.g_bit\[1\].u_low TIELOx1_ASAP7_75t_R + FIXED ( 16562 16740 ) N ;
    - u_ring.u_read_1 BUFx2_ASAP7_75t_R + PLACED ( 16400 17280 ) N ;
    - u_ring.u_revision.g_bit\[2\].u_high TIEHIx1_ASAP7_75t_R + FIXED ( 16800 16740 ) N ;
    - u_ring.u_revision.g_bit\[2\].u_low TIELOx1_ASAP7_75t_R + FIXED ( 16962 16740 ) N ;
    - u_ring.u_read_2 BUFx2_ASAP7_75t_R + PLACED ( 16800 17280 ) N ;
    - u_ring.u_revision.g_bit\[3\].u_high TIEHIx1_ASAP7_75t_R + FIXED ( 17200 16740 ) N ;
    - u_ring.u_revision.g_bit\[3\].u_low TIELOx1_ASAP7_75t_R + FIXED ( 17362 16740 ) N ;
    - u_ring.u_read_3 BUFx2_ASAP7_75t_R + PLACED ( 17200 17280 ) N ;
    - u_ring.u_revision.g_bit\[4\].u_high TIEHIx1_ASAP7_75t_R + FIXED ( 17600 16740 ) N ;
    - u_ring.u_revision.g_bit\[4\].u_low TIELOx1_ASAP7_75t_R + FIXED ( 17762 16740 ) N ;
    - u_ring.u_read_4 BUFx2_ASAP7_75t_R + PLACED ( 17600 17280 ) N ;
    - u_ring.u_revision.g_bit\[5\].u_high TIEHIx1_ASAP7_75t_R + FIXED ( 18000 16740 ) N ;
    - u_ring.u_revision.g_bit\[5\].u_low TIELOx1_ASAP7_75t_R + FIXED ( 18162 16740 ) N ;
    - u_ring.u_read_5 BUFx2_ASAP7_75t_R + PLACED ( 18000 17280 ) N ;
    - u_ring.u_revision.g_bit\[6\].u_high TIEHIx1_ASAP7_75t_R + FIXED ( 18400 16740 ) N ;
    - u_ring.u_revision.g_bit\[6\].u_low TIELOx1_ASAP7_75t_R + FIXED ( 18562 16740 ) N ;
    - u_ring.u_read_6 BUFx2_ASAP7_75t_R + PLACED ( 18400 17280 ) N ;
    - u_ring.u_revision.g_bit\[7\].u_high TIEHIx1_ASAP7_75t_R + FIXED ( 18800 16740 ) N ;
    - u_ring.u_revision.g_bit\[7\].u_low TIELOx1_ASAP7_75t_R + FIXED ( 18962 16740 ) N ;
    - u_ring.u_read_7 BUFx2_ASAP7_75t_R + PLACED ( 18800 17280 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3000 42 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 4000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6000 42 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 8000 42 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + PLACED ( 9000 42 ) N ;
END PINS
BLOCKAGES 2 ;
    - LAYER M1 RECT ( 14040 2700 ) ( 18000 6480 ) ;
    - PLACEMENT RECT ( 14040 2700 ) ( 18000 6480 ) ;
END BLOCKAGES
NETS 35 ;
    - spare_g00_low ( spare_g00_hold L ) ( spare_g00_inv1_0 A ) ( spare_g00_nand2_1 A ) ( spare_g00_nand2_1 B ) ( spare_g00_ao21_0 A1 ) ( spare_g00_ao21_0 A2 ) ( spare_g00_ao21_0 B ) + USE SIGNAL ;
    - spare_g01_low ( spare_g01_hold L ) ( spare_g01_inv1_0 A ) ( spare_g01_nor2_0 B ) ( spare_g01_flop_0 D ) + USE SIGNAL ;
    - spare_ring_low ( spare_ring_hold L ) ( spare_ring_buf2_0 A ) ( spare_ring_ring_flop_0 D ) ( spare_ring_ring_flop_1 D ) ( spare_ring_ring_flop_2 D ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_issue.u_gate CLK ) ( spare_g00_flop_0 CLK ) ( spare_g01_flop_0 CLK ) + USE SIGNAL ;
    - gated_clk ( u_issue.u_gate GCLK ) ( u_issue.state_reg CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( ring_clock_buffer A ) ( spare_ring_ring_flop_1 CLK ) ( spare_ring_ring_flop_2 CLK ) + USE SIGNAL ;
    - ring_clk_leaf ( ring_clock_buffer Y ) ( spare_ring_ring_flop_0 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_enable_buffer A ) + USE SIGNAL ;
    - scan_en_1 ( scan_enable_buffer Y ) ( scan_enable_inv_0 A ) + USE SIGNAL ;
    - scan_en_2 ( scan_enable_inv_0 Y ) ( scan_enable_inv_1 A ) + USE SIGNAL ;
    - scan_en_3 ( scan_enable_inv_1 Y ) ( spare_g00_flop_0 SE ) ( spare_ring_ring_flop_0 SE ) ( spare_ring_ring_flop_1 SE ) ( spare_ring_ring_flop_2 SE ) ( u_issue.state_reg SE ) ( spare_g01_flop_0 SE ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( spare_g00_flop_0 SI ) + USE SIGNAL ;
    - scan_q_0 ( spare_g00_flop_0 QN ) ( hold1 A ) ( spare_g00_nand2_0 B ) + USE SIGNAL
      + ROUTED M2 ( 9000 5265 ) ( 9500 * )
      NEW M3 ( 9500 5265 ) ( * 5535 )
      NEW M2 ( 9500 5265 ) VIA23 ;
    - scan_q_1 ( hold1 Y ) ( u_issue.state_reg SI ) + USE SIGNAL
      + ROUTED M2 ( 9000 5265 ) ( 9500 * )
      NEW M3 ( 9500 5265 ) ( * 5535 )
      NEW M2 ( 9500 5265 ) VIA23 ;
    - state ( u_issue.state_reg QN ) ( u_issue.u_next A ) ( spare_g01_flop_0 SI ) ( spare_g00_nand2_0 A ) + USE SIGNAL ;
    - scan_q_7 ( spare_g01_flop_0 QN ) ( PIN scan_out[0] ) + USE SIGNAL
      + ROUTED M2 ( 9000 5265 ) ( 9500 * )
      NEW M3 ( 9500 5265 ) ( * 5535 )
      NEW M2 ( 9500 5265 ) VIA23 ;
    - scan_in\[16\] ( PIN scan_in[16] ) ( hold2 A ) + USE SIGNAL ;
    - scan_q_2 ( hold2 Y ) ( spare_ring_ring_flop_0 SI ) + USE SIGNAL
      + ROUTED M2 ( 9000 5265 ) ( 9500 * )
      NEW M3 ( 9500 5265 ) ( * 5535 )
      NEW M2 ( 9500 5265 ) VIA23 ;
    - scan_q_3 ( spare_ring_ring_flop_0 QN ) ( spare_ring_ring_flop_1 SI ) + USE SIGNAL
      + ROUTED M2 ( 9000 5265 ) ( 9500 * )
      NEW M3 ( 9500 5265 ) ( * 5535 )
      NEW M2 ( 9500 5265 ) VIA23 ;
    - scan_q_4 ( spare_ring_ring_flop_2 QN ) ( scan_out_inv_0 A ) + USE SIGNAL
      + ROUTED M2 ( 9000 5265 ) ( 9500 * )
      NEW M3 ( 9500 5265 ) ( * 5535 )
      NEW M2 ( 9500 5265 ) VIA23 ;
    - scan_q_5 ( scan_out_inv_0 Y ) ( scan_out_inv_1 A ) + USE SIGNAL
      + ROUTED M2 ( 9000 5265 ) ( 9500 * )
      NEW M3 ( 9500 5265 ) ( * 5535 )
      NEW M2 ( 9500 5265 ) VIA23 ;
    - scan_q_6 ( scan_out_inv_1 Y ) ( PIN scan_out[16] ) + USE SIGNAL
      + ROUTED M2 ( 9000 5265 ) ( 9500 * )
      NEW M3 ( 9500 5265 ) ( * 5535 )
      NEW M2 ( 9500 5265 ) VIA23 ;
    - lane_sum ( g_lane\[0\].u_lane.u_sum Y ) ( spare_g01_nor2_0 A ) + USE SIGNAL ;
    - scan_q_8 ( spare_ring_ring_flop_1 QN ) ( spare_ring_ring_flop_2 SI ) + USE SIGNAL
      + ROUTED M2 ( 9000 5265 ) ( 9500 * )
      NEW M3 ( 9500 5265 ) ( * 5535 )
      NEW M2 ( 9500 5265 ) VIA23 ;
    - revision\[0\] ( u_ring.u_revision.g_bit\[0\].u_low L ) ( u_ring.u_read_0 A ) + USE SIGNAL ;
    - revision\[1\] ( u_ring.u_revision.g_bit\[1\].u_low L ) ( u_ring.u_read_1 A ) + USE SIGNAL ;
    - revision\[2\] ( u_ring.u_revision.g_bit\[2\].u_low L ) ( u_ring.u_read_2 A ) + USE SIGNAL ;
    - revision\[3\] ( u_ring.u_revision.g_bit\[3\].u_low L ) ( u_ring.u_read_3 A ) + USE SIGNAL ;
    - revision\[4\] ( u_ring.u_revision.g_bit\[4\].u_high H ) ( u_ring.u_read_4 A ) + USE SIGNAL ;
    - revision_spare_4 ( u_ring.u_revision.g_bit\[4\].u_low L ) + USE SIGNAL ;
    - revision\[5\] ( u_ring.u_revision.g_bit\[5\].u_low L ) ( u_ring.u_read_5 A ) + USE SIGNAL ;
    - revision\[6\] ( u_ring.u_revision.g_bit\[6\].u_low L ) ( u_ring.u_read_6 A ) + USE SIGNAL ;
    - revision\[7\] ( u_ring.u_revision.g_bit\[7\].u_low L ) ( u_ring.u_read_7 A ) + USE SIGNAL ;
    - metal_next ( spare_g00_nand2_0 Y ) ( spare_g00_flop_0 D ) ( u_issue.u_pick A ) + USE SIGNAL ;
    - metal_stray ( spare_g01_nor2_0 Y ) ( u_ring.u_status A ) + USE SIGNAL ;
END NETS
END DESIGN
