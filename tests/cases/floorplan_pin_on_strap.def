# ============================================================================
# floorplan_pin_on_strap.def : M5 port pins beside and over supply straps
# ============================================================================

# beside_vdd stands 0.050 um from the VDD strap in x and over_vss lies over
# the VSS strap; both straps end 1 um short of the pins' edge.

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floorplan_pin_on_strap ;
UNITS DISTANCE MICRONS 1000 ;

DIEAREA ( 0 0 ) ( 20000 10000 ) ;

PINS 4 ;
- clear + NET clear + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -240 ) ( 12 0 ) + PLACED ( 2000 10000 ) N ;
- beside_vdd + NET beside_vdd + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -240 ) ( 12 0 ) + PLACED ( 5218 10000 ) N ;
- over_vss + NET over_vss + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -240 ) ( 12 0 ) + PLACED ( 10000 10000 ) N ;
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
- over_vss ( PIN over_vss ) ;
- west ( PIN west ) ;
END NETS

END DESIGN
