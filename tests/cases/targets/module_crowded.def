VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN d2d_module ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 380 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_slice0 fakeram7_128x64 + FIXED ( 540 1620 ) N ;
    - u_buffer0 BUFx2_ASAP7_75t_SL + PLACED ( 540 540 ) N ;
    - u_buffer1 BUFx2_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
    - u_inverter0 INVx1_ASAP7_75t_SL + PLACED ( 540 810 ) FS ;
    - u_inverter1 INVx1_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
    - u_tap0 TAPCELL_ASAP7_75t_R + PLACED ( 1620 810 ) FS ;
END COMPONENTS
END DESIGN
