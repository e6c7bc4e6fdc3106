VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN osb_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 94230 86400 ) ;
ROW ROW_0 asap7sc7p5t 81000 1080 FS DO 224 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 81000 85050 N DO 224 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_sram_a_ping.u_macro fakeram_256x128 + FIXED ( 1080 1080 ) FN ;
    - u_sram_a_pong.u_macro fakeram_256x128 + FIXED ( 23794 1080 ) N ;
    - u_sram_b_ping.u_macro fakeram_256x128 + FIXED ( 40514 1080 ) N ;
    - u_sram_b_pong.u_macro fakeram_256x128 + FIXED ( 63228 1080 ) N ;
    - flop0 SDFHx1_ASAP7_75t_L + PLACED ( 82080 1080 ) FS ;
    - flop1 SDFHx1_ASAP7_75t_L + PLACED ( 83430 1080 ) FS ;
    - flop2 SDFHx1_ASAP7_75t_L + PLACED ( 84780 1080 ) FS ;
    - out0 BUFx2_ASAP7_75t_L + PLACED ( 86130 1080 ) FS ;
    - out1 BUFx2_ASAP7_75t_L + PLACED ( 86400 1080 ) FS ;
    - stray INVx1_ASAP7_75t_SL + PLACED ( 80028 1080 ) FS ;
END COMPONENTS
PINS 14 ;
    - out_a[0] + NET out_a[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 90000 86358 ) N ;
    - out_b[0] + NET out_b[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 94188 60000 ) N ;
    - fill_push + NET fill_push + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 94188 70000 ) N ;
    - rd_valid + NET rd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 94188 20000 ) N ;
    - rd_bank + NET rd_bank + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M7 ( -42 -16 ) ( 42 16 ) + PLACED ( 94188 21000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 94188 30000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 94188 31000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 94188 32000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 94188 33000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 94188 34000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 94188 35000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 94188 36000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 94188 37000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER M6 ( -46035 -144 ) ( 46035 144 ) + FIXED ( 47115 43200 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD )
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 43200 ) ( 93150 43200 ) + USE POWER ;
    - VSS
      + ROUTED M6 288 + SHAPE STRIPE ( 1080 48600 ) ( 93150 48600 ) + USE GROUND ;
END SPECIALNETS
NETS 16 ;
    - out_a[0] ( PIN out_a[0] ) + USE SIGNAL ;
    - out_b[0] ( PIN out_b[0] ) + USE SIGNAL ;
    - fill_push ( PIN fill_push ) + USE SIGNAL ;
    - rd_valid ( PIN rd_valid ) + USE SIGNAL ;
    - rd_bank ( PIN rd_bank ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( flop0 SE ) ( flop1 SE ) ( flop2 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SI ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop1 SI ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop2 SI ) + USE SIGNAL ;
    - flop0_q ( flop0 QN ) ( out0 A ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( flop1 QN ) + USE SIGNAL ;
    - flop2_q ( flop2 QN ) ( out1 A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( out0 Y ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( out1 Y ) + USE SIGNAL ;
END NETS
END DESIGN
