VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jinghu_dsp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

COMPONENTS 13 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + PLACED ( 1216 1080 ) N ;
    - DECAP_0 DECAPx2_ASAP7_75t_L + PLACED ( 1432 1080 ) N ;
    - u_cluster0 dsp_cluster + PLACED ( 1648 1080 ) N ;
    - u_cluster1 dsp_cluster + PLACED ( 1864 1080 ) N ;
    - u_cluster2 dsp_cluster + PLACED ( 2080 1080 ) N ;
    - u_cluster3 dsp_cluster + PLACED ( 2296 1080 ) N ;
    - _0_ NAND2xp33_ASAP7_75t_R + PLACED ( 2512 1080 ) N ;
    - _1_ NAND2xp33_ASAP7_75t_R + PLACED ( 2728 1080 ) N ;
    - _2_ INVx1_ASAP7_75t_R + PLACED ( 2944 1080 ) N ;
    - _3_ DFFHQNx1_ASAP7_75t_R + PLACED ( 3160 1080 ) N ;
    - _4_ BUFx2_ASAP7_75t_L + PLACED ( 3376 1080 ) N ;
    - _5_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 3592 1080 ) N ;
END COMPONENTS

END DESIGN
