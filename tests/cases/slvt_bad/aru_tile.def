# Failing SLVT case: a tile whose logic is three quarters SLVT.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aru_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 80000 ) ;
COMPONENTS 6 ;
    - _0001_ NAND2xp5_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - _0002_ INVx2_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - _0003_ DFFHQNx1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - _0004_ DFFHQNx1_ASAP7_75t_L + PLACED ( 6000 1080 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 9000 1080 ) N ;
    - DECAP_0_2 DECAPx2_ASAP7_75t_SL + SOURCE DIST + PLACED ( 9500 1080 ) N ;
END COMPONENTS
END DESIGN
