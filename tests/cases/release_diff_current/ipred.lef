# generated-by: layout writer 1.1
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ipred
  FOREIGN ipred 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.988 9.6 2.012 10 ;
    END
  END clk
  PIN haddr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.988 9.6 6.012 10 ;
    END
  END haddr[2]
  PIN hrdata[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.988 0 4.012 0.4 ;
    END
  END hrdata[0]
  OBS
    LAYER M1 ;
      RECT  0 0 10 10 ;
  END
END ipred

END LIBRARY
