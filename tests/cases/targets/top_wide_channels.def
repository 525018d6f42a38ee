VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pibgorn_d2d ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 743688 137700 ) ;
COMPONENTS 10 ;
    - u_module0 d2d_module + FIXED ( 4320 4050 ) N ;
    - u_module1 d2d_module + FIXED ( 97956 4050 ) N ;
    - u_module2 d2d_module + FIXED ( 191592 4050 ) N ;
    - u_module3 d2d_module + FIXED ( 285228 4050 ) N ;
    - u_module4 d2d_module + FIXED ( 378864 4050 ) N ;
    - u_module5 d2d_module + FIXED ( 472500 4050 ) N ;
    - u_module6 d2d_module + FIXED ( 566136 4050 ) N ;
    - u_module7 d2d_module + FIXED ( 659772 4050 ) N ;
    - u_lane0.count_q_0 SDFHx1_ASAP7_75t_SL + PLACED ( 5400 130140 ) N ;
    - u_lane0.count_q_1 SDFHx1_ASAP7_75t_SL + PLACED ( 6480 130140 ) N ;
END COMPONENTS
END DESIGN
