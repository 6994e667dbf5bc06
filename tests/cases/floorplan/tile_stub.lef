# ============================================================================
# tile_stub.lef : cgra_tile outline for the broken floorplan case
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO cgra_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN cgra_tile 0 0 ;
  SIZE 80.46 BY 80.46 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 40.218 0 40.242 0.2 ;
    END
  END core_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 1.08 2 79.38 2.544 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 1.08 6 79.38 6.544 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 80.46 80.46 ;
    LAYER M2 ;
      RECT 0 0 80.46 80.46 ;
    LAYER M3 ;
      RECT 0 0 80.46 80.46 ;
    LAYER M4 ;
      RECT 0 0 80.46 80.46 ;
    LAYER M5 ;
      RECT 0 0 80.46 80.46 ;
  END
END cgra_tile

END LIBRARY
