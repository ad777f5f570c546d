VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsp_cluster ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

COMPONENTS 14 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 1216 1080 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_L + PLACED ( 1432 1080 ) N ;
    - u_coef.u_macro fakeram7_256x32 + PLACED ( 1648 1080 ) N ;
    - _0_ NAND2xp33_ASAP7_75t_R + PLACED ( 1864 1080 ) N ;
    - _1_ NAND2xp33_ASAP7_75t_R + PLACED ( 2080 1080 ) N ;
    - _2_ NAND2xp33_ASAP7_75t_R + PLACED ( 2296 1080 ) N ;
    - _3_ NAND2xp33_ASAP7_75t_R + PLACED ( 2512 1080 ) N ;
    - _4_ NAND2xp33_ASAP7_75t_R + PLACED ( 2728 1080 ) N ;
    - _5_ INVx1_ASAP7_75t_R + PLACED ( 2944 1080 ) N ;
    - _6_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3160 1080 ) N ;
    - _7_ BUFx2_ASAP7_75t_L + PLACED ( 3376 1080 ) N ;
    - _8_ BUFx2_ASAP7_75t_L + PLACED ( 3592 1080 ) N ;
    - _9_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 3808 1080 ) N ;
END COMPONENTS

END DESIGN
