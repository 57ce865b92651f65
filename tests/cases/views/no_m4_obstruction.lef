# no obstruction on M4
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO kluang_xce
  FOREIGN kluang_xce 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.004 0.096 5.028 ;
    END
  END clk
  PIN data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.332 0 4.356 0.096 ;
    END
  END data[0]
  PIN data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.668 0 4.692 0.096 ;
    END
  END data[1]
  PIN ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.332 9.904 10.356 10 ;
    END
  END ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  6.44 0.5 8.04 9.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  4.44 0.5 6.04 9.5 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  1 1 19 9 ;
    LAYER M2 ;
     RECT  1 1 19 9 ;
    LAYER M3 ;
     RECT  1 1 19 9 ;
    LAYER M5 ;
     RECT  1 1 19 9 ;
    LAYER M6 ;
     RECT  1 1 19 9 ;
    LAYER M7 ;
     RECT  1 1 19 9 ;
  END
END kluang_xce
END LIBRARY
