VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO handoff_tiny
  FOREIGN handoff_tiny 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 12 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.988 11.76 10.012 12 ;
    END
  END clk
  PIN din[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.988 0.24 6.012 ;
    END
  END din[0]
  PIN din[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.988 0.24 8.012 ;
    END
  END din[1]
  PIN dout[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.988 0 6.012 0.24 ;
    END
  END dout[0]
  PIN dout[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  15.988 0 16.012 0.24 ;
    END
  END dout[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 0.5 3.44 11.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  17 0.5 18.44 11.5 ;
    END
  END VSS
  OBS
    LAYER M7 ;
      RECT 0.000 0.000 8.000 12.000 ;
      RECT 14.800 0.000 20.000 12.000 ;
    LAYER M9 ;
      RECT 0.5 0.5 19.5 11.5 ;
  END
END handoff_tiny

END LIBRARY
