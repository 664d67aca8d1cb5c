VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_close ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 50000 ) ( 120000 50000 )
      NEW TopMetal2 3000 + SHAPE STRIPE ( 20000 150000 ) ( 120000 150000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 20000 250000 ) ( 60000 250000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 20000 64000 ) ( 120000 64000 )
      NEW TopMetal2 3000 + SHAPE STRIPE ( 20000 155500 ) ( 120000 155500 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 20000 264000 ) ( 60000 264000 ) ;
END SPECIALNETS
END DESIGN
