VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 2 ;
    - u_module0 d2d_module + FIXED ( 1000 1000 ) N ;
    - extra_gate AND2x2_ASAP7_75t_R + PLACED ( 8000 8000 ) N ;
END COMPONENTS
PINS 3 ;
    - phy0_tx_data[0] + NET phy0_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - phy0_tx_data[1] + NET phy0_tx_data[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - phy0_rx_data[0] + NET phy0_rx_data[0] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - phy0_tx_data[0] ( PIN phy0_tx_data[0] ) ( u_module0 phy_tx_data[0] ) + USE SIGNAL ;
    - phy0_tx_data[1] ( PIN phy0_tx_data[1] ) ( u_module0 phy_tx_data[1] ) ( extra_gate A ) + USE SIGNAL ;
    - phy0_rx_data[0] ( PIN phy0_rx_data[0] ) ( u_module0 phy_rx_data[0] ) + USE SIGNAL ;
END NETS
END DESIGN
