# Failing SLVT case: a top of two tiles, one SRAM and three cells.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN aru_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
COMPONENTS 6 ;
    - g_tile\[0\].u_tile aru_tile + FIXED ( 10000 10000 ) N ;
    - g_tile\[1\].u_tile aru_tile + FIXED ( 110000 10000 ) N ;
    - g_lane\[0\].u_table_ram.u_ram fakeram_256x64 + FIXED ( 10000 120000 ) N ;
    - _0001_ AND2x2_ASAP7_75t_R + PLACED ( 100000 150000 ) N ;
    - _0002_ BUFx4_ASAP7_75t_SL
      + PLACED ( 101000 150000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 102000 150000 ) N ;
END COMPONENTS
END DESIGN
