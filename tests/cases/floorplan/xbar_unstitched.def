VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN osb_xbar ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 3240 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 60 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 60 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 60 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1080 ) FS ;
    - flop1 SDFHx1_ASAP7_75t_L + PLACED ( 2430 1080 ) FS ;
    - flop2 SDFHx1_ASAP7_75t_L + PLACED ( 1080 1350 ) N ;
    - flop3 SDFHx1_ASAP7_75t_L + PLACED ( 2430 1350 ) N ;
    - out0 BUFx2_ASAP7_75t_L + PLACED ( 1080 1620 ) FS ;
    - out1 BUFx2_ASAP7_75t_L + PLACED ( 1350 1620 ) FS ;
    - out2 BUFx2_ASAP7_75t_L + PLACED ( 1620 1620 ) FS ;
    - out3 BUFx2_ASAP7_75t_SL + PLACED ( 1890 1620 ) FS ;
END COMPONENTS
PINS 40 ;
    - arr_q0_a[0] + NET arr_q0_a[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -36 ) ( 9 36 ) + PLACED ( 1008 3204 ) N ;
    - arr_q0_a[1] + NET arr_q0_a[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -36 ) ( 9 36 ) + PLACED ( 1224 3204 ) N ;
    - arr_q0_b[0] + NET arr_q0_b[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -36 ) ( 9 36 ) + PLACED ( 1440 3204 ) N ;
    - arr_q0_b[1] + NET arr_q0_b[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -36 ) ( 9 36 ) + PLACED ( 1656 3204 ) N ;
    - arr_q1_a[0] + NET arr_q1_a[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -36 ) ( 9 36 ) + PLACED ( 1872 3204 ) N ;
    - arr_q1_a[1] + NET arr_q1_a[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -36 ) ( 9 36 ) + PLACED ( 2088 3204 ) N ;
    - arr_q1_b[0] + NET arr_q1_b[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -36 ) ( 9 36 ) + PLACED ( 2304 3204 ) N ;
    - arr_q1_b[1] + NET arr_q1_b[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -36 ) ( 9 36 ) + PLACED ( 2520 3204 ) N ;
    - arr_valid + NET arr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 2736 3204 ) N ;
    - arr_q2_a[0] + NET arr_q2_a[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -36 ) ( 9 36 ) + PLACED ( 2952 3204 ) N ;
    - arr_q2_a[1] + NET arr_q2_a[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -36 ) ( 9 36 ) + PLACED ( 3168 3204 ) N ;
    - arr_q2_b[0] + NET arr_q2_b[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -36 ) ( 9 36 ) + PLACED ( 3384 3204 ) N ;
    - arr_q2_b[1] + NET arr_q2_b[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -36 ) ( 9 36 ) + PLACED ( 3600 3204 ) N ;
    - arr_q3_a[0] + NET arr_q3_a[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -36 ) ( 9 36 ) + PLACED ( 3816 3204 ) N ;
    - arr_q3_a[1] + NET arr_q3_a[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -36 ) ( 9 36 ) + PLACED ( 4032 3204 ) N ;
    - arr_q3_b[0] + NET arr_q3_b[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -36 ) ( 9 36 ) + PLACED ( 4248 3204 ) N ;
    - arr_q3_b[1] + NET arr_q3_b[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M3 ( -9 -36 ) ( 9 36 ) + PLACED ( 4464 3204 ) N ;
    - slice0_a[0] + NET slice0_a[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 1500 ) N ;
    - slice0_b[0] + NET slice0_b[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 2000 ) N ;
    - slice1_a[0] + NET slice1_a[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 5364 1500 ) N ;
    - slice1_b[0] + NET slice1_b[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 5364 2000 ) N ;
    - slice2_a[0] + NET slice2_a[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 600 36 ) N ;
    - slice2_b[0] + NET slice2_b[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 800 36 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 1200 36 ) N ;
    - in_rot_a[0] + NET in_rot_a[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 1400 36 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 1600 36 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 1800 36 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 2000 36 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 2200 36 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 2400 36 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 2600 36 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 2800 36 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 3000 36 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 3200 36 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 3400 36 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 3600 36 ) N ;
    - slice3_a[0] + NET slice3_a[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 4500 36 ) N ;
    - slice3_b[0] + NET slice3_b[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 4800 36 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -1620 -144 ) ( 1620 144 ) + FIXED ( 2700 2700 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER M6 ( -1620 -144 ) ( 1620 144 ) + FIXED ( 2700 540 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD )
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1350 ) ( 4320 1350 )
      NEW M6 288 + SHAPE STRIPE ( 1080 2700 ) ( 4320 2700 ) + USE POWER ;
    - VSS ( PIN VSS )
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 1080 ) ( 4320 1080 )
      NEW M6 288 + SHAPE STRIPE ( 1080 540 ) ( 4320 540 ) + USE GROUND ;
END SPECIALNETS
NETS 42 ;
    - arr_q0_a[0] ( PIN arr_q0_a[0] ) + USE SIGNAL ;
    - arr_q0_a[1] ( PIN arr_q0_a[1] ) + USE SIGNAL ;
    - arr_q0_b[0] ( PIN arr_q0_b[0] ) + USE SIGNAL ;
    - arr_q0_b[1] ( PIN arr_q0_b[1] ) + USE SIGNAL ;
    - arr_q1_a[0] ( PIN arr_q1_a[0] ) + USE SIGNAL ;
    - arr_q1_a[1] ( PIN arr_q1_a[1] ) + USE SIGNAL ;
    - arr_q1_b[0] ( PIN arr_q1_b[0] ) + USE SIGNAL ;
    - arr_q1_b[1] ( PIN arr_q1_b[1] ) + USE SIGNAL ;
    - arr_valid ( PIN arr_valid ) + USE SIGNAL ;
    - arr_q2_a[0] ( PIN arr_q2_a[0] ) + USE SIGNAL ;
    - arr_q2_a[1] ( PIN arr_q2_a[1] ) + USE SIGNAL ;
    - arr_q2_b[0] ( PIN arr_q2_b[0] ) + USE SIGNAL ;
    - arr_q2_b[1] ( PIN arr_q2_b[1] ) + USE SIGNAL ;
    - arr_q3_a[0] ( PIN arr_q3_a[0] ) + USE SIGNAL ;
    - arr_q3_a[1] ( PIN arr_q3_a[1] ) + USE SIGNAL ;
    - arr_q3_b[0] ( PIN arr_q3_b[0] ) + USE SIGNAL ;
    - arr_q3_b[1] ( PIN arr_q3_b[1] ) + USE SIGNAL ;
    - slice0_a[0] ( PIN slice0_a[0] ) + USE SIGNAL ;
    - slice0_b[0] ( PIN slice0_b[0] ) + USE SIGNAL ;
    - slice1_a[0] ( PIN slice1_a[0] ) + USE SIGNAL ;
    - slice1_b[0] ( PIN slice1_b[0] ) + USE SIGNAL ;
    - slice2_a[0] ( PIN slice2_a[0] ) + USE SIGNAL ;
    - slice2_b[0] ( PIN slice2_b[0] ) + USE SIGNAL ;
    - slice3_a[0] ( PIN slice3_a[0] ) + USE SIGNAL ;
    - slice3_b[0] ( PIN slice3_b[0] ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) + USE SIGNAL ;
    - in_rot_a[0] ( PIN in_rot_a[0] ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) + USE CLOCK ;
    - core_rst_n ( PIN core_rst_n ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) ( flop3 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - flop0_q ( flop0 QN ) ( out0 A ) + USE SIGNAL ;
    - flop1_q ( flop1 QN ) ( out1 A ) + USE SIGNAL ;
    - flop2_q ( flop2 QN ) ( out2 A ) + USE SIGNAL ;
    - flop3_q ( flop3 QN ) ( out3 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( out0 Y ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( out1 Y ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( out2 Y ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( out3 Y ) + USE SIGNAL ;
END NETS
END DESIGN
