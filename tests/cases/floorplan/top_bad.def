VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN osb_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19440 12960 ) ;
ROW ROW_0 asap7sc7p5t 7560 9720 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 7560 9990 FS DO 80 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 7560 10260 N DO 80 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 7560 10530 FS DO 80 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - u_slice0 osb_slice + FIXED ( 1080 7560 ) N ;
    - u_slice1 osb_slice + FIXED ( 14040 7560 ) N ;
    - u_slice2 osb_slice + FIXED ( 1080 1080 ) N ;
    - u_slice3 osb_slice + FIXED ( 14040 1080 ) FN ;
    - u_xbar osb_xbar + FIXED ( 6480 2160 ) N ;
    - flop16 SDFHx1_ASAP7_75t_L + PLACED ( 7560 9720 ) N ;
    - flop17 SDFHx1_ASAP7_75t_L + PLACED ( 8910 9720 ) N ;
    - flop18 SDFHx1_ASAP7_75t_L + PLACED ( 10260 9720 ) N ;
    - u_fab_rst_sync.stage SDFHx1_ASAP7_75t_L + PLACED ( 7560 9990 ) FS ;
    - u_core_rst_sync.stage DFFASRHQNx1_ASAP7_75t_L + PLACED ( 8910 9990 ) FS ;
END COMPONENTS
PINS 60 ;
    - arr_q0_a[0] + NET arr_q0_a[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 7000 12924 ) N ;
    - arr_q0_b[0] + NET arr_q0_b[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 7400 12924 ) N ;
    - arr_q1_a[0] + NET arr_q1_a[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 7800 12924 ) N ;
    - arr_q1_b[0] + NET arr_q1_b[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 8200 12924 ) N ;
    - arr_valid + NET arr_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 8600 12924 ) N ;
    - arr_q2_a[0] + NET arr_q2_a[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 9000 12924 ) N ;
    - arr_q2_b[0] + NET arr_q2_b[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 9400 12924 ) N ;
    - arr_q3_a[0] + NET arr_q3_a[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 9800 12924 ) N ;
    - arr_q3_b[0] + NET arr_q3_b[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 10200 12924 ) N ;
    - fill_valid + NET fill_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 19404 6000 ) N ;
    - fill_data[0] + NET fill_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -36 ) ( 12 36 ) + PLACED ( 9000 36 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 12400 ) N ;
    - fab_clk + NET fab_clk + DIRECTION INPUT + USE CLOCK
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 12180 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 11960 ) N ;
    - fab_rst_n + NET fab_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 11740 ) N ;
    - cmd_valid + NET cmd_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 11520 ) N ;
    - cmd_ready + NET cmd_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 11300 ) N ;
    - ahb_hsel + NET ahb_hsel + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 11080 ) N ;
    - ahb_hrdata[0] + NET ahb_hrdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 10860 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 10640 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 10420 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 10200 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 9980 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 9760 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 9540 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 9320 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 9100 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 8880 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 8660 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 8440 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 8220 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 8000 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 7780 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 7560 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 7340 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 7120 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 6900 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 6680 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 6460 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 6240 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 6020 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 5800 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 5580 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 5360 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 5140 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 4920 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 4700 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 4480 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 4260 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 4040 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 3820 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 3600 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 3380 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 3160 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 2940 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 2720 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 2500 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 2280 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 2060 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -36 -9 ) ( 36 9 ) + PLACED ( 36 1840 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD
      + ROUTED M9 1600 + SHAPE STRIPE ( 2000 1080 ) ( 2000 11880 )
      NEW M8 1600 + SHAPE STRIPE ( 1080 6480 ) ( 18360 6480 ) + USE POWER ;
    - VSS
      + ROUTED M9 1600 + SHAPE STRIPE ( 4000 1080 ) ( 4000 11880 ) + USE GROUND ;
END SPECIALNETS
NETS 60 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_slice0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_slice0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_slice0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( u_slice0 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_slice0 scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( u_slice0 scan_out[2] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_slice1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[3] ( u_slice1 scan_out[0] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_slice1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[5] ( u_slice1 scan_out[1] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_slice1 scan_in[2] ) + USE SIGNAL ;
    - scan_out[4] ( u_slice1 scan_out[2] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_slice2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[6] ( u_slice2 scan_out[0] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_slice2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[7] ( u_slice2 scan_out[1] ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_slice2 scan_in[2] ) + USE SIGNAL ;
    - scan_out[8] ( u_slice2 scan_out[2] ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_slice3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[9] ( u_slice3 scan_out[0] ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_slice3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[10] ( u_slice3 scan_out[1] ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_slice3 scan_in[2] ) + USE SIGNAL ;
    - scan_out[11] ( u_slice3 scan_out[2] ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_xbar scan_in[0] ) + USE SIGNAL ;
    - scan_out[12] ( u_xbar scan_out[0] ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_xbar scan_in[1] ) + USE SIGNAL ;
    - scan_out[13] ( u_xbar scan_out[1] ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_xbar scan_in[2] ) + USE SIGNAL ;
    - scan_out[14] ( u_xbar scan_out[2] ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_xbar scan_in[3] ) + USE SIGNAL ;
    - scan_out[15] ( u_xbar scan_out[3] ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( flop16 SI ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( flop16 QN ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( flop17 SI ) + USE SIGNAL ;
    - scan_out[17] ( PIN scan_out[17] ) ( flop17 QN ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( flop18 SI ) + USE SIGNAL ;
    - scan_out[18] ( PIN scan_out[18] ) ( flop18 QN ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( u_fab_rst_sync.stage SI ) + USE SIGNAL ;
    - scan_out[19] ( PIN scan_out[19] ) ( u_fab_rst_sync.stage QN ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( flop16 CLK ) ( flop17 CLK ) ( flop18 CLK ) ( u_core_rst_sync.stage CLK ) + USE SIGNAL ;
    - fab_clk ( PIN fab_clk ) ( u_fab_rst_sync.stage CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( flop16 SE ) ( flop17 SE ) ( flop18 SE ) ( u_fab_rst_sync.stage SE ) + USE SIGNAL ;
    - arr_q0_a[0] ( PIN arr_q0_a[0] ) + USE SIGNAL ;
    - arr_q0_b[0] ( PIN arr_q0_b[0] ) + USE SIGNAL ;
    - arr_q1_a[0] ( PIN arr_q1_a[0] ) + USE SIGNAL ;
    - arr_q1_b[0] ( PIN arr_q1_b[0] ) + USE SIGNAL ;
    - arr_valid ( PIN arr_valid ) + USE SIGNAL ;
    - arr_q2_a[0] ( PIN arr_q2_a[0] ) + USE SIGNAL ;
    - arr_q2_b[0] ( PIN arr_q2_b[0] ) + USE SIGNAL ;
    - arr_q3_a[0] ( PIN arr_q3_a[0] ) + USE SIGNAL ;
    - arr_q3_b[0] ( PIN arr_q3_b[0] ) + USE SIGNAL ;
    - fill_valid ( PIN fill_valid ) + USE SIGNAL ;
    - fill_data[0] ( PIN fill_data[0] ) + USE SIGNAL ;
    - core_rst_n ( PIN core_rst_n ) + USE SIGNAL ;
    - fab_rst_n ( PIN fab_rst_n ) + USE SIGNAL ;
    - cmd_valid ( PIN cmd_valid ) + USE SIGNAL ;
    - cmd_ready ( PIN cmd_ready ) + USE SIGNAL ;
    - ahb_hsel ( PIN ahb_hsel ) + USE SIGNAL ;
    - ahb_hrdata[0] ( PIN ahb_hrdata[0] ) + USE SIGNAL ;
END NETS
END DESIGN
