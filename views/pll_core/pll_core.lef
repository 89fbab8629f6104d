# PLL abstract, 18 x 14 um, signal pins on M5 at the north edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pll_core
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN pll_core 0 0 ;
  SIZE 18.000 BY 14.000 ;
  SYMMETRY X Y ;
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 3.216 13.808 3.240 14.000 ;
    END
  END ref_clk
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 8.976 13.808 9.000 14.000 ;
    END
  END clk_out
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.896 13.808 10.920 14.000 ;
    END
  END lock
  PIN reset
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.856 13.808 11.880 14.000 ;
    END
  END reset
  PIN div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.336 13.808 12.360 14.000 ;
    END
  END div[0]
  PIN div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.816 13.808 12.840 14.000 ;
    END
  END div[1]
  PIN div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.296 13.808 13.320 14.000 ;
    END
  END div[2]
  PIN div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.776 13.808 13.800 14.000 ;
    END
  END div[3]
  PIN div[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.256 13.808 14.280 14.000 ;
    END
  END div[4]
  PIN div[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.736 13.808 14.760 14.000 ;
    END
  END div[5]
  PIN bw[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.216 13.808 15.240 14.000 ;
    END
  END bw[0]
  PIN bw[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.696 13.808 15.720 14.000 ;
    END
  END bw[1]
  PIN bw[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.176 13.808 16.200 14.000 ;
    END
  END bw[2]
  PIN VDDPLL
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0.100 3.156 17.900 3.636 ;
        RECT 0.100 7.156 17.900 7.636 ;
        RECT 0.100 11.156 17.900 11.636 ;
    END
  END VDDPLL
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT 0.100 1.156 17.900 1.636 ;
        RECT 0.100 5.156 17.900 5.636 ;
        RECT 0.100 9.156 17.900 9.636 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 18.000 14.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 18.000 14.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 18.000 14.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 18.000 14.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 18.000 14.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 18.000 14.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 18.000 14.000 ;
  END
END pll_core

END LIBRARY
