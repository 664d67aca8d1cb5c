VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_third ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 600000 600000 ) ;
NONDEFAULTRULES 1 ;
    - clock_trunk
      + LAYER Metal2 WIDTH 400 SPACING 420
      + LAYER Metal3 WIDTH 400 SPACING 420
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420 ;
END NONDEFAULTRULES
COMPONENTS 6 ;
    - u_pad_core_clk sg13g2_IOPadIn + FIXED ( 100000 220000 ) FS ;
    - clkbuf_0 sg13g2_buf_16 + PLACED ( 240000 300000 ) N ;
    - clkbuf_1 sg13g2_buf_16 + PLACED ( 300000 300000 ) N ;
    - clkinv_2 sg13g2_inv_16 + PLACED ( 360000 300000 ) N ;
    - reg_a sg13g2_dfrbp_1 + PLACED ( 420000 280000 ) N ;
    - reg_b sg13g2_dfrbp_1 + PLACED ( 420000 320000 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
END PINS
SPECIALNETS 1 ;
    - core_clk ( PIN core_clk ) ( u_pad_core_clk pad ) + USE CLOCK ;
END SPECIALNETS
NETS 4 ;
    - core_clk_core ( u_pad_core_clk p2c ) ( clkbuf_0 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal3 ( 180000 300000 ) ( 241000 * ) ;
    - clknet_0 ( clkbuf_0 X ) ( clkbuf_1 A ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal3 ( 250000 300000 ) ( 301000 * ) ;
    - clknet_1 ( clkbuf_1 X ) ( clkinv_2 A ) + USE CLOCK
      + ROUTED Metal3 ( 310000 300000 ) ( 361000 * ) ;
    - clknet_2 ( clkinv_2 Y ) ( reg_a CLK ) ( reg_b CLK ) + USE CLOCK + NONDEFAULTRULE clock_trunk
      + ROUTED Metal3 ( 370000 300000 ) ( 400000 * )
      NEW Metal3 ( 400000 280000 ) ( * 320000 )
      NEW Metal3 ( 400000 280000 ) ( 421000 * )
      NEW Metal3 ( 400000 320000 ) ( 421000 * ) ;
END NETS
END DESIGN
