VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN handoff_tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 12000 ) ;
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 10000 11880 ) N ;
    - din[0] + NET din[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + PLACED ( 120 6000 ) N ;
    - din[1] + NET din[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + PLACED ( 120 8000 ) N ;
    - dout[0] + NET dout[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 6000 120 ) N ;
    - dout[1] + NET dout[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + PLACED ( 16000 120 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -720 -5500 ) ( 720 5500 )
        + PLACED ( 2720 6000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -720 -5500 ) ( 720 5500 )
        + PLACED ( 17720 6000 ) N ;
END PINS
BLOCKAGES 1 ;
    - LAYER M7 RECT ( 8000 0 ) ( 14800 12000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1440 + SHAPE STRIPE ( 2720 500 ) ( 2720 11500 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1440 + SHAPE STRIPE ( 17720 500 ) ( 17720 11500 ) ;
END SPECIALNETS
NETS 5 ;
    - clk ( PIN clk ) ;
    - din[0] ( PIN din[0] ) ;
    - din[1] ( PIN din[1] ) ;
    - dout[0] ( PIN dout[0] ) ;
    - dout[1] ( PIN dout[1] ) ;
END NETS
END DESIGN
