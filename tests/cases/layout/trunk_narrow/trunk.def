VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_narrow ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 2 ;
    - u_pad_core_clk sg13g2_IOPadIn + FIXED ( 100000 220000 ) FS ;
    - clkbuf_0 sg13g2_buf_16 + PLACED ( 140000 100000 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 1 ;
    - core_clk ( PIN core_clk ) ( u_pad_core_clk pad ) + USE CLOCK ;
END SPECIALNETS
NETS 1 ;
    - core_clk_core ( u_pad_core_clk p2c ) ( clkbuf_0 A ) + USE CLOCK
      + ROUTED Metal4 ( 140000 220000 ) ( * 100000 ) ;
END NETS
END DESIGN
