# ============================================================================
# bf_pll.lef
# Abstract of the integer PLL macro
# ============================================================================

VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MACRO bf_pll
  CLASS BLOCK ;
  FOREIGN bf_pll 0 0 ;
  ORIGIN 0 0 ;
  SIZE 180 BY 140 ;
  SYMMETRY X Y ;

  # --------------------------------------------------------------------------
  # Reference, west edge
  # --------------------------------------------------------------------------
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met3 ;
        RECT   0.00  69.50   1.00  69.90 ;
    END
  END ref_clk

  # --------------------------------------------------------------------------
  # Core clock, east edge
  # --------------------------------------------------------------------------
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    ANTENNADIFFAREA 1.59 ;
    PORT
      LAYER met3 ;
        RECT 179.00  69.50 180.00  69.90 ;
    END
  END clk_out

  # --------------------------------------------------------------------------
  # Configuration and lock, east edge
  # --------------------------------------------------------------------------
  PIN cfg[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met3 ;
        RECT 179.00 102.14 180.00 102.54 ;
    END
  END cfg[0]
  PIN cfg[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met3 ;
        RECT 179.00 104.86 180.00 105.26 ;
    END
  END cfg[1]
  PIN cfg[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met3 ;
        RECT 179.00 107.58 180.00 107.98 ;
    END
  END cfg[2]
  PIN cfg[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met3 ;
        RECT 179.00 110.30 180.00 110.70 ;
    END
  END cfg[3]
  PIN cfg[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met3 ;
        RECT 179.00 113.02 180.00 113.42 ;
    END
  END cfg[4]
  PIN cfg[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met3 ;
        RECT 179.00 115.74 180.00 116.14 ;
    END
  END cfg[5]
  PIN cfg[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met3 ;
        RECT 179.00 118.46 180.00 118.86 ;
    END
  END cfg[6]
  PIN cfg[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.06 ;
    PORT
      LAYER met3 ;
        RECT 179.00 121.18 180.00 121.58 ;
    END
  END cfg[7]
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.45 ;
    PORT
      LAYER met3 ;
        RECT 179.00 123.90 180.00 124.30 ;
    END
  END lock

  # --------------------------------------------------------------------------
  # Analog supply, west edge
  # --------------------------------------------------------------------------
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met4 ;
        RECT   0.00  20.00   8.00  40.00 ;
    END
  END VDDA
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met4 ;
        RECT   0.00 100.00   8.00 120.00 ;
    END
  END VSSA

  # --------------------------------------------------------------------------
  # Obstructions
  # --------------------------------------------------------------------------
  # The met3 and met4 blockages stop 0.5 um short of every pin, so that a
  # minimum-width wire entering a pin keeps its spacing to the blockage.
  OBS
    LAYER met1 ;
      RECT   0.00   0.00 180.00 140.00 ;
    LAYER met2 ;
      RECT   0.00   0.00 180.00 140.00 ;
    LAYER met3 ;
      RECT   1.50   0.00 178.50 140.00 ;
      RECT   0.00   0.00   1.50  69.00 ;
      RECT   0.00  70.40   1.50 140.00 ;
      RECT 178.50   0.00 180.00  69.00 ;
      RECT 178.50  70.40 180.00 101.64 ;
      RECT 178.50 103.04 180.00 104.36 ;
      RECT 178.50 105.76 180.00 107.08 ;
      RECT 178.50 108.48 180.00 109.80 ;
      RECT 178.50 111.20 180.00 112.52 ;
      RECT 178.50 113.92 180.00 115.24 ;
      RECT 178.50 116.64 180.00 117.96 ;
      RECT 178.50 119.36 180.00 120.68 ;
      RECT 178.50 122.08 180.00 123.40 ;
      RECT 178.50 124.80 180.00 140.00 ;
    LAYER met4 ;
      RECT   8.50   0.00 180.00 140.00 ;
      RECT   0.00   0.00   8.50  19.50 ;
      RECT   0.00  40.50   8.50  99.50 ;
      RECT   0.00 120.50   8.50 140.00 ;
    LAYER met5 ;
      RECT   0.00   0.00 180.00 140.00 ;
  END
END bf_pll

END LIBRARY
