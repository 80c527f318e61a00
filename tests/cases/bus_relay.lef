# ----------------------------------------------------------------------
# bus_relay.lef       Slice abstract of the bus relay case
# ----------------------------------------------------------------------
VERSION 5.8 ;
MACRO age_slice
  CLASS BLOCK ;
  SIZE 100 BY 100 ;
  PIN drain_valid
    DIRECTION OUTPUT ;
  END drain_valid
  PIN drain_ready
    DIRECTION INPUT ;
  END drain_ready
END age_slice
END LIBRARY
