VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN age_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 20000 ) ;
VIAS 3 ;
    - VIA56_7_1_78_78 + RECT M5 ( -60 -261 ) ( 60 261 ) + RECT M6 ( -23 -261 ) ( 23 261 ) + RECT V5 ( -12 -16 ) ( 12 16 ) ;
    - via6_7_120_1600_7_1_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 0 0 11  + ROWCOL 7 1  ;
    - via7_8_120_1600_7_1_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 0 0 11 550  + ROWCOL 7 1  ;
END VIAS
COMPONENTS 1 ;
    - u_slice_0 age_slice + FIXED ( 0 0 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M7 0 + SHAPE STRIPE ( 2000 5000 ) via7_8_120_1600_7_1_78_78
      NEW M6 0 + SHAPE STRIPE ( 2000 5000 ) via6_7_120_1600_7_1_78_78
      NEW M5 0 + SHAPE STRIPE ( 2000 5000 ) VIA56_7_1_78_78
      NEW M7 0 + SHAPE STRIPE ( 2000 15000 ) via7_8_120_1600_7_1_78_78
      NEW M6 0 + SHAPE STRIPE ( 2000 15000 ) via6_7_120_1600_7_1_78_78
      NEW M5 0 + SHAPE STRIPE ( 2000 15000 ) VIA56_7_1_78_78
      NEW M8 1600 + SHAPE STRIPE ( 0 5000 ) ( 10000 5000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 15000 ) ( 10000 15000 ) ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M7 0 + SHAPE STRIPE ( 6000 5000 ) via7_8_120_1600_7_1_78_78
      NEW M6 0 + SHAPE STRIPE ( 6000 5000 ) via6_7_120_1600_7_1_78_78
      NEW M5 0 + SHAPE STRIPE ( 6000 5000 ) VIA56_7_1_78_78
      NEW M7 0 + SHAPE STRIPE ( 6000 15000 ) via7_8_120_1600_7_1_78_78
      NEW M6 0 + SHAPE STRIPE ( 6000 15000 ) via6_7_120_1600_7_1_78_78
      NEW M5 0 + SHAPE STRIPE ( 6000 15000 ) VIA56_7_1_78_78
      NEW M8 1600 + SHAPE STRIPE ( 0 7500 ) ( 10000 7500 ) ;
END SPECIALNETS
END DESIGN
