# ----------------------------------------------------------------------
# bus_relay.def       Drain relay with an unnamed select, station in band,
#                     and the relay's scan output on the top's scan_out port
# ----------------------------------------------------------------------
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bus_relay_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 260000 490000 ) ;
COMPONENTS 14 ;
    - u_slice_0 age_slice + FIXED ( 0 50000 ) MY ;
    - u_slice_1 age_slice + FIXED ( 0 160000 ) MY ;
    - u_slice_2 age_slice + FIXED ( 0 270000 ) MY ;
    - u_slice_3 age_slice + FIXED ( 0 380000 ) MY ;
    - u_slice_4 age_slice + FIXED ( 160000 50000 ) N ;
    - u_slice_5 age_slice + FIXED ( 160000 160000 ) N ;
    - u_slice_6 age_slice + FIXED ( 160000 270000 ) N ;
    - u_slice_7 age_slice + FIXED ( 160000 380000 ) N ;
    - _7_ AO32x1_ASAP7_75t_R + PLACED ( 120000 372000 ) N ;
    - _8_ AND2x2_ASAP7_75t_R + PLACED ( 128000 372000 ) N ;
    - g_relay_3.u_drain_relay_3.head_q SDFHx1_ASAP7_75t_R + PLACED ( 122000 372000 ) N ;
    - g_relay_3.u_drain_relay_3.ready_q SDFHx1_ASAP7_75t_R + PLACED ( 126000 372000 ) N ;
    - u_drain_3.skid_q SDFHx1_ASAP7_75t_R + PLACED ( 125000 20000 ) N ;
    - u_drain_3.ready_q SDFHx1_ASAP7_75t_R + PLACED ( 130000 20000 ) N ;
END COMPONENTS
NETS 6 ;
    - slice_valid ( u_slice_3 drain_valid ) ( _7_ A1 )
      + ROUTED M4 ( 100000 385000 ) ( 120000 * ) ;
    - select ( _7_ Y ) ( g_relay_3.u_drain_relay_3.head_q D )
      + ROUTED M2 ( 120200 372100 ) ( 122000 * ) ;
    - head ( PIN scan_out[0] ) ( g_relay_3.u_drain_relay_3.head_q QN ) ( u_drain_3.skid_q D )
      + ROUTED M5 ( 123000 372000 ) ( * 0 ) ;
    - slice_ready ( g_relay_3.u_drain_relay_3.ready_q QN ) ( u_slice_3 drain_ready ) ( _8_ B )
      + ROUTED M4 ( 100000 386000 ) ( 128000 * ) ;
    - station_ready ( u_drain_3.ready_q QN ) ( _8_ A )
      + ROUTED M5 ( 131000 20000 ) ( * 372000 ) ;
    - relay_ready ( _8_ Y ) ( g_relay_3.u_drain_relay_3.ready_q D )
      + ROUTED M2 ( 126200 372100 ) ( 128000 * ) ;
END NETS
END DESIGN
