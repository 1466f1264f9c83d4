VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_table fakeram_256x64 + FIXED ( 20000 4000 ) E ;
    - u_near INVx1_ASAP7_75t_R + PLACED ( 18920 1890 ) FS ;
    - u_left BUFx2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - u_right BUFx2_ASAP7_75t_R + PLACED ( 40000 1350 ) FS ;
    - u_first SDFHx1_ASAP7_75t_R + PLACED ( 44000 1080 ) N ;
    - u_second SDFHx1_ASAP7_75t_R + PLACED ( 46000 1080 ) N ;
    - u_sync.first_stage SDFHx1_ASAP7_75t_R + PLACED ( 48000 1080 ) N ;
    - u_loose SDFHx1_ASAP7_75t_R + PLACED ( 50000 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - in_north + NET in_north + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + FIXED ( 30009 59964 ) N ;
    - in_south + NET in_south + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M3 ( -9 -36 ) ( 9 36 )
        + FIXED ( 30045 36 ) N ;
    - in_layer + NET in_layer + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -36 -12 ) ( 36 12 )
        + FIXED ( 31000 59964 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 800 + SHAPE STRIPE ( 0 30000 ) ( 60000 30000 ) ;
END SPECIALNETS
END DESIGN
