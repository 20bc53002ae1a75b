# ============================================================================
# tm2_wide_strap.def    TopMetal2 straps across the TM2.bR limits
# ============================================================================
# Each VDD strap is 6 um wide. Its VSS neighbour is 4 um wide at 3 um spacing
# over 300 um (a violation), at 5 um spacing over 300 um, and at 3 um spacing
# over 40 um.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tm2_wide_strap ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;

SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal2 6000 + SHAPE STRIPE ( 0 50000 ) ( 300000 50000 )
    NEW TopMetal2 6000 + SHAPE STRIPE ( 0 200000 ) ( 300000 200000 )
    NEW TopMetal2 6000 + SHAPE STRIPE ( 0 300000 ) ( 40000 300000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 0 58000 ) ( 300000 58000 )
    NEW TopMetal2 4000 + SHAPE STRIPE ( 0 210000 ) ( 300000 210000 )
    NEW TopMetal2 4000 + SHAPE STRIPE ( 0 308000 ) ( 40000 308000 ) ;
END SPECIALNETS

END DESIGN
