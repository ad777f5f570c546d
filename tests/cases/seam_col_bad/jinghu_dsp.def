VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jinghu_dsp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 190080 285120 ) ;
COMPONENTS 2 ;
    - in_buffer BUFx2_ASAP7_75t_R + PLACED ( 95580 270000 ) N ;
    - out_buffer BUFx2_ASAP7_75t_R + PLACED ( 95580 15120 ) N ;
END COMPONENTS
PINS 6 ;
    - s_in_data[0] + NET s_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 95724 285078 ) N ;
    - s_out_data[0] + NET s_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 95724 42 ) N ;
    - reg_addr[0] + NET reg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 136044 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 60012 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M9 ( -800 -142560 ) ( 800 142560 ) + FIXED ( 100000 142560 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + LAYER M9 ( -800 -75000 ) ( 800 75000 ) + FIXED ( 110800 75000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 100000 0 ) ( 100000 285120 )
      NEW M8 1600 + SHAPE STRIPE ( 0 20280 ) ( 190080 20280 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 110800 0 ) ( 110800 150000 ) ;
END SPECIALNETS
NETS 5 ;
    - s_in_data[0] ( PIN s_in_data[0] ) ( in_buffer A )
      + ROUTED M5 ( 95724 285108 ) ( * 270100 ) ;
    - s_out_data[0] ( PIN s_out_data[0] ) ( out_buffer Y )
      + ROUTED M5 ( 95724 15200 ) ( * 12 ) ;
    - reg_addr[0] ( PIN reg_addr[0] )
      + ROUTED M4 ( 12 136044 ) ( 9000 * ) ;
    - scan_out[0] ( PIN scan_out[0] )
      + ROUTED M5 ( 60012 12 ) ( * 9000 ) ;
    - stray
      + ROUTED M5 ( 50012 280000 ) ( * 285108 ) ;
END NETS
END DESIGN
