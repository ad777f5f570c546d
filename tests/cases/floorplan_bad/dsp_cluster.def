VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsp_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 84672 90720 ) ;
TRACKS X 12 DO 1764 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 1890 STEP 48 LAYER M4 ;
ROW ROW_0 asap7sc7p5t 11448 1080 N DO 1300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 11448 1350 FS DO 1300 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_hist.u_macro fakeram7_256x32 + FIXED ( 1080 47616 ) N ;
    - u_coef.u_macro fakeram7_256x32 + FIXED ( 1080 1104 ) FN ;
    - stray BUFx2_ASAP7_75t_R + PLACED ( 10000 1080 ) N ;
    - flop_a SDFHx1_ASAP7_75t_R + PLACED ( 30000 1080 ) N ;
    - flop_b SDFHx1_ASAP7_75t_R + PLACED ( 40000 1080 ) N ;
    - flop_c SDFHx1_ASAP7_75t_R + PLACED ( 50000 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 45372 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 41292 12 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 41532 12 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 41790 12 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ( flop_c CLK ) ;
    - scan_en ( PIN scan_en ) ( flop_a SE ) ( flop_b SE ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
    - chain_a ( flop_a QN ) ( flop_b SI ) ;
    - chain_b ( flop_b QN ) ( stray A ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( stray Y ) ;
END NETS
END DESIGN
