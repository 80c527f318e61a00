VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO age_slice
  FOREIGN age_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 10 BY 20 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  1.94 0.5 2.06 19.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT  5.94 0.5 6.06 19.5 ;
    END
  END VSS
END age_slice

END LIBRARY
