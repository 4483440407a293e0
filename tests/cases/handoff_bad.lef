# Abstract of a two-pin block for the hand-off layout selftest: pin b is missing, pin a is off its place
# in handoff_bad_pins.tsv, and no layer is obstructed.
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
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.988 0 4.012 0.4 ;
    END
  END a
END ipred
END LIBRARY
