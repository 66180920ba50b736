# Abstract of the stub block for the views check, written by hand
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO views_stub
  FOREIGN views_stub 0 0 ;
  CLASS BLOCK ;
  SIZE 40 BY 20 ;
  PIN addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  10.1 0 10.3 1 ;
    END
  END addr[0]
  PIN addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  15.1 0 15.3 1 ;
    END
  END addr[1]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 5.9 1 6.1 ;
    END
  END clk
  PIN din
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT  0 11.9 1 12.1 ;
    END
  END din
  PIN dout
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20.1 19 20.3 20 ;
    END
  END dout
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  8 0 10.2 20 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  28 0 30.2 20 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  2.08 2 38.08 17.12 ;
    LAYER Metal2 ;
     RECT  2.08 2 38.08 17.12 ;
    LAYER Metal3 ;
     RECT  2.08 2 38.08 17.12 ;
    LAYER Metal4 ;
     RECT  2.08 2 38.08 17.12 ;
    LAYER Metal5 ;
     RECT  2.08 2 38.08 17.12 ;
    LAYER TopMetal1 ;
     RECT  2.08 2 38.08 17.12 ;
  END
END views_stub

END LIBRARY
