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
        RECT  4.204 0 4.228 0.4 ;
    END
  END hrdata[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  3.3 0.5 3.7 9.5 ;
        RECT  7.3 0.5 7.7 9.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  1.3 0.5 1.7 9.6 ;
        RECT  5.3 0.5 5.7 9.6 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT  0 0 10 10 ;
    LAYER M8 ;
      RECT  0.500 1.200 9.500 1.600 ;
      RECT  2.500 2.200 8.500 2.600 ;
      RECT  0.500 3.200 9.500 3.600 ;
      RECT  2.500 4.200 8.500 4.600 ;
      RECT  0.500 5.200 9.500 5.600 ;
      RECT  2.500 6.200 8.500 6.600 ;
      RECT  0.500 7.200 9.500 7.600 ;
      RECT  2.500 8.200 8.500 8.600 ;
      RECT  0.500 9.200 9.500 9.600 ;
  END
END ipred

END LIBRARY
