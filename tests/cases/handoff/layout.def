# Layout of the abstract cases

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ctr_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40320 30240 ) ;
FILLS 3 ;
    - LAYER TopMetal1 RECT ( 30000 2000 ) ( 33000 5000 ) ;
    - LAYER TopMetal2 RECT ( 2000 21000 ) ( 5000 24000 ) ;
    - LAYER TopMetal2 RECT ( 12000 21000 ) ( 15000 24000 ) ;
END FILLS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 5000 + SHAPE STRIPE ( 7500 0 ) ( 7500 30240 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 7500 15000 ) TopVia1_2x2 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 5000 + SHAPE STRIPE ( 22500 0 ) ( 22500 30240 ) ;
END SPECIALNETS
END DESIGN
