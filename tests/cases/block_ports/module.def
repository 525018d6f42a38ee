VERSION 5.8 ;
DESIGN d2d_module ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 5000 ) ;
COMPONENTS 3 ;
    - tx_inverter INVx1_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - tx_gate NAND2x1_ASAP7_75t_R + PLACED ( 2000 1000 ) N ;
    - rx_gate AND2x2_ASAP7_75t_R + PLACED ( 3000 1000 ) N ;
END COMPONENTS
PINS 3 ;
    - phy_tx_data[0] + NET phy_tx_data[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - phy_tx_data[1] + NET phy_tx_data[1] + DIRECTION OUTPUT + USE SIGNAL ;
    - phy_rx_data[0] + NET phy_rx_data[0] + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 3 ;
    - phy_tx_data[0] ( PIN phy_tx_data[0] ) ( tx_inverter Y ) + USE SIGNAL ;
    - phy_tx_data[1] ( PIN phy_tx_data[1] ) ( tx_gate Y ) + USE SIGNAL ;
    - phy_rx_data[0] ( PIN phy_rx_data[0] ) ( rx_gate A ) + USE SIGNAL ;
END NETS
END DESIGN
