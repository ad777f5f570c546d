VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsp_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 53568 118800 ) ;
TRACKS X 12 DO 1116 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 2475 STEP 48 LAYER M5 ;
TRACKS X 45 DO 1487 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 2475 STEP 48 LAYER M4 ;
ROW ROW_0 asap7sc7p5t 11448 1080 N DO 760 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 11448 1350 FS DO 760 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - unplaced_buf BUFx2_ASAP7_75t_R ;
    - u_coef.u_macro fakeram7_256x32 + FIXED ( 1080 1104 ) N ;
    - u_hist.u_macro fakeram7_256x32 + UNPLACED ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 11448 1080 ) N ;
    - tap_1 TAPCELL_ASAP7_75t_R + FIXED ( 11448 1350 ) FS ;
    - stray BUFx2_ASAP7_75t_R + FIXED ( 10000 1080 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R ;
    - flop_b SDFHx1_ASAP7_75t_R + UNPLACED ;
    - flop_c SDFHx1_ASAP7_75t_R ;
END COMPONENTS
PINS 11 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 53526 59388 ) N ;
    - stall + NET stall + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + FIXED ( 53526 59100 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 25788 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 26028 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 26268 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 26508 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 26748 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 26988 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 27252 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 27468 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + FIXED ( 27948 42 ) N ;
END PINS
NETS 11 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) ;
    - stall ( PIN stall ) ( flop_c SE ) ( unplaced_buf A ) ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( flop_b SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( unplaced_buf Y ) ;
    - scan_out[1] ( PIN scan_out[1] ) ( stray Y ) ;
    - scan_out[2] ( PIN scan_out[2] ) ;
END NETS
END DESIGN
