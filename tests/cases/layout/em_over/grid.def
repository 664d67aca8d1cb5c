VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_over ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
VIAS 1 ;
    - via6_7_2000_2000_1_1_1960_1960 + VIARULE viagen67 + CUTSIZE 900 900  + LAYERS TopMetal1 TopVia2 TopMetal2  + CUTSPACING 1060 1060  + ENCLOSURE 550 550 550 550  ;
END VIAS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2000 + SHAPE STRIPE ( 50000 10000 ) ( * 190000 )
      NEW TopMetal2 2000 + SHAPE STRIPE ( 10000 100000 ) ( 190000 * )
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 100000 ) via6_7_2000_2000_1_1_1960_1960 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 2000 + SHAPE STRIPE ( 150000 10000 ) ( * 190000 )
      NEW TopMetal2 2000 + SHAPE STRIPE ( 10000 150000 ) ( 190000 * )
      NEW TopMetal1 0 + SHAPE STRIPE ( 150000 150000 ) via6_7_2000_2000_1_1_1960_1960 ;
END SPECIALNETS
END DESIGN
