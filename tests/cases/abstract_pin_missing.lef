VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO lomond_dpdo
  FOREIGN lomond_dpdo 0 0 ;
  CLASS BLOCK ;
  SIZE 21.6 BY 21.6 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  12.864 16.188 12.96 16.212 ;
    END
  END core_clk
  PIN ref_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.188 11.784 16.212 11.88 ;
    END
  END ref_valid
  PIN fb_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0 5.388 0.096 5.412 ;
    END
  END fb_clk
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  17.268 0 17.292 0.096 ;
    END
  END irq
  PIN apb_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  16.188 0 16.212 0.096 ;
    END
  END apb_clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.388 0 5.412 0.096 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.468 0 6.492 0.096 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  7.548 0 7.572 0.096 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.628 0 8.652 0.096 ;
    END
  END scan_out[1]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT  2.0 1.08 2.5 20.52 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 21.6 11.88 ;
     RECT  0 11.88 12.96 21.6 ;
    LAYER M2 ;
     RECT  0 0 21.6 11.88 ;
     RECT  0 11.88 12.96 21.6 ;
    LAYER M3 ;
     RECT  0 0 21.6 11.88 ;
     RECT  0 11.88 12.96 21.6 ;
    LAYER M4 ;
     RECT  0 0 21.6 11.88 ;
     RECT  0 11.88 12.96 21.6 ;
    LAYER M5 ;
     RECT  0 0 21.6 11.88 ;
     RECT  0 11.88 12.96 21.6 ;
    LAYER M6 ;
     RECT  0 0 21.6 11.88 ;
     RECT  0 11.88 12.96 21.6 ;
    LAYER M7 ;
     RECT  0 0 21.6 11.88 ;
     RECT  0 11.88 12.96 21.6 ;
    LAYER OVERLAP ;
     POLYGON 0 0 0 21.6 12.96 21.6 12.96 11.88 21.6 11.88 21.6 0 ;
  END
END lomond_dpdo
END LIBRARY
