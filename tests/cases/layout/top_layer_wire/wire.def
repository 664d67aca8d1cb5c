VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top_layer_wire ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 600000 ) ;
COMPONENTS 4 ;
    - IO_BOND_u_pad_bist_done bondpad_70x70 + FIXED ( 105000 70000 ) N ;
    - u_pad_bist_done sg13g2_IOPadOut16mA + FIXED ( 100000 140000 ) N ;
    - u_done_reg sg13g2_dfrbp_1 + PLACED ( 300000 400000 ) N ;
    - u_done_buf sg13g2_buf_4 + PLACED ( 200000 400000 ) N ;
END COMPONENTS
PINS 1 ;
    - bist_done + NET bist_done + SPECIAL + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -35000 -35000 ) ( 35000 35000 )
        + FIXED ( 140000 105000 ) N ;
END PINS
SPECIALNETS 1 ;
    - bist_done ( PIN bist_done ) ( u_pad_bist_done pad ) ( IO_BOND_u_pad_bist_done pad ) + USE SIGNAL ;
END SPECIALNETS
NETS 2 ;
    - bist_done_q ( u_done_reg Q ) ( u_done_buf A ) + USE SIGNAL
      + ROUTED TopMetal1 ( 300000 401000 ) ( 201000 * ) ;
    - bist_done_core ( u_done_buf X ) ( u_pad_bist_done c2p ) + USE SIGNAL
      + ROUTED Metal3 ( 202000 401000 ) ( 140000 * )
      NEW Metal2 ( 140000 401000 ) ( * 320000 ) ;
END NETS
END DESIGN
