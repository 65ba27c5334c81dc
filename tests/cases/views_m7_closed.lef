VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO views_case
  FOREIGN views_case 0 0 ;
  CLASS BLOCK ;
  SIZE 1.92 BY 1.08 ;
  PIN VDD
    USE POWER ;
    DIRECTION INOUT ;
    PORT
      LAYER M8 ;
        RECT  0 0.1 1.92 0.2 ;
      LAYER M9 ;
        RECT  0.2 0 0.4 1.08 ;
    END
  END VDD
  PIN VSS
    USE GROUND ;
    DIRECTION INOUT ;
    PORT
      LAYER M8 ;
        RECT  0 0.5 1.92 0.6 ;
      LAYER M9 ;
        RECT  1 0 1.2 1.08 ;
    END
  END VSS
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.948 0.98 0.972 1.08 ;
    END
  END clk
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.468 0 0.492 0.1 ;
    END
  END dout
  OBS
    LAYER M1 ;
     RECT  0 0 1.92 1.08 ;
    LAYER M2 ;
     RECT  0 0 1.92 1.08 ;
    LAYER M3 ;
     RECT  0 0 1.92 1.08 ;
    LAYER M4 ;
     RECT  0 0 1.92 1.08 ;
    LAYER M5 ;
     RECT  0 0 1.92 1.08 ;
    LAYER M6 ;
     RECT  0 0 1.92 1.08 ;
    LAYER M7 ;
     RECT  0 0 1.92 1.08 ;
    LAYER M8 ;
     RECT  0 0 1.92 1.08 ;
    LAYER M9 ;
     RECT  0 0 1.92 1.08 ;
  END
END views_case

END LIBRARY
