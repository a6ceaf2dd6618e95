# ============================================================================
# floorplan_pin_clear.def : M5 port pins clear of the supply straps
# ============================================================================

# Every M5 pin stands 0.112 um from the nearest strap in x.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_pin_clear ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 20000 10000 ) ;

PINS 4 ;
- clear + NET clear + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -240 ) ( 12 0 ) + PLACED ( 2000 10000 ) N ;
- beside_vdd + NET beside_vdd + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -240 ) ( 12 0 ) + PLACED ( 5280 10000 ) N ;
- beside_vss + NET beside_vss + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -240 ) ( 12 0 ) + PLACED ( 9720 10000 ) N ;
- west + NET west + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( 0 -12 ) ( 240 12 ) + PLACED ( 0 5000 ) N ;
END PINS

SPECIALNETS 2 ;
- VDD
  + ROUTED M5 312 + SHAPE STRIPE ( 5000 0 ) ( 5000 9000 )
  + USE POWER ;
- VSS
  + ROUTED M5 312 + SHAPE STRIPE ( 10000 0 ) ( 10000 9000 )
  + USE GROUND ;
END SPECIALNETS

NETS 4 ;
- clear ( PIN clear ) ;
- beside_vdd ( PIN beside_vdd ) ;
- beside_vss ( PIN beside_vss ) ;
- west ( PIN west ) ;
END NETS

END DESIGN
