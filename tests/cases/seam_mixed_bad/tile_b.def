VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jinghu_dsp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 288360 192240 ) ;
COMPONENTS 2 ;
    - in_buffer BUFx2_ASAP7_75t_R + PLACED ( 20000 93660 ) N ;
    - out_buffer BUFx2_ASAP7_75t_R + PLACED ( 260000 93660 ) N ;
END COMPONENTS
PINS 5 ;
    - s_in_data[0] + NET s_in_data[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 93840 ) N ;
    - s_out_data[0] + NET s_out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 288348 93840 ) N ;
    - reg_addr[0] + NET reg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 3000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER M9 ( -800 -96120 ) ( 800 96120 ) + FIXED ( 144180 96120 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + LAYER M9 ( -800 -96120 ) ( 800 96120 ) + FIXED ( 154980 96120 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 20280 ) ( 288360 20280 ) ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 31080 ) ( 288360 31080 ) ;
END SPECIALNETS
NETS 4 ;
    - s_in_data[0] ( PIN s_in_data[0] ) ( in_buffer A )
      + ROUTED M4 ( 12 93840 ) ( 20100 * ) ;
    - s_out_data[0] ( PIN s_out_data[0] ) ( out_buffer Y )
      + ROUTED M4 ( 260100 93840 ) ( 288348 * ) ;
    - reg_addr[0] ( PIN reg_addr[0] )
      + ROUTED M4 ( 12 3000 ) ( 9000 * ) ;
    - stray
      + ROUTED M4 ( 27 93600 ) ( 3000 * ) ;
END NETS
END DESIGN
