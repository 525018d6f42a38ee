# -----------------------------------------------------------------------------
# replay_old_placed.def  Placement holding the withdrawn replay macro
# -----------------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN replay_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
COMPONENTS 2 ;
    - u_replay_ram fakeram7_64x256 + FIXED ( 2000 2000 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 50000 2000 ) N ;
END COMPONENTS
END DESIGN
