VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN d2d_module ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
COMPONENTS 2 ;
    - u_slice0 fakeram7_128x64 + FIXED ( 540 1620 ) N ;
    - u_tap0 TAPCELL_ASAP7_75t_R + PLACED ( 1620 810 ) FS ;
END COMPONENTS
END DESIGN
