# ============================================================================
# dtu.lef    Small dtu abstract for the read-back faults
#
# Its obstruction on TopMetal2 covers the whole outline, strap ends included.
# ============================================================================
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dtu
  FOREIGN dtu 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 80 ;
  PIN ahb_hreadyout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  60.1 79.28 60.3 80 ;
    END
  END ahb_hreadyout
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  40.1 79.28 40.3 80 ;
    END
  END ahb_hsel
  PIN ahb_hwrite
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  50.1 79.28 50.3 80 ;
    END
  END ahb_hwrite
  PIN clk_bus
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  30.1 79.28 30.3 80 ;
    END
  END clk_bus
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  20 30 80 34 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  20 50 80 54 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 80 ;
    LAYER Metal2 ;
     RECT  0 0 100 80 ;
    LAYER Metal3 ;
     RECT  0 0 100 80 ;
    LAYER Metal4 ;
     RECT  0 0 100 80 ;
    LAYER Metal5 ;
     RECT  0 0 100 80 ;
    LAYER TopMetal1 ;
     RECT  0 0 100 80 ;
    LAYER TopMetal2 ;
     RECT  0 0 100 80 ;
  END
END dtu
END LIBRARY
