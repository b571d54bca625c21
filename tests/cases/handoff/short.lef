# Abstract short of one TopMetal2 fill

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO ctr_engine
  FOREIGN ctr_engine 0 0 ;
  CLASS BLOCK ;
  SIZE 40.32 BY 30.24 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0.000 10.000 0.300 10.200 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 5.000 0.000 10.000 30.240 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 20.000 0.000 25.000 30.240 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0.000 0.000 40.320 30.240 ;
    LAYER TopMetal1 ;
      RECT 5.000 0.000 10.000 30.240 ;
      RECT 20.000 0.000 25.000 30.240 ;
      RECT 30.000 2.000 33.000 5.000 ;
    LAYER TopMetal2 ;
      RECT 1.000 20.000 6.000 25.000 ;
  END
END ctr_engine

END LIBRARY
