# ----------------------------------------------------------------------
# view_missing_pin.lef  Abstract of the case without data_in[1]
# ----------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO view_case
  FOREIGN view_case 0 0 ;
  CLASS BLOCK ;
  SIZE 10.0 BY 10.0 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.008 0.24 4.032 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.104 0.24 4.128 ;
    END
  END data_in[0]
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.296 0.24 4.32 ;
    END
  END data_out
  OBS
    LAYER M1 ;
     RECT  0 0 10.0 10.0 ;
  END
END view_case

END LIBRARY
