VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top_ir_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
VIAS 4 ;
    - case_via12 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 18 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 100  ;
    - case_via23 + RECT M2 ( -53 -9 ) ( 53 9 ) + RECT M3 ( -48 -14 ) ( 48 14 ) + RECT V2 ( 30 -9 ) ( 48 9 ) + RECT V2 ( -48 -9 ) ( -30 9 ) ;
    - case_via34 + RECT M3 ( -53 -17 ) ( 53 17 ) + RECT M4 ( -59 -12 ) ( 59 12 ) + RECT V3 ( 30 -12 ) ( 48 12 ) + RECT V3 ( -48 -12 ) ( -30 12 ) ;
    - case_via45 + RECT M4 ( -62 -12 ) ( 62 12 ) + RECT M5 ( -51 -23 ) ( 51 23 ) + RECT V4 ( 27 -12 ) ( 51 12 ) + RECT V4 ( -51 -12 ) ( -27 12 ) ;
END VIAS
COMPONENTS 3 ;
    - u_block case_block + FIXED ( 2000 500 ) N ;
    - u_cell case_cell + PLACED ( 9892 4590 ) N ;
    - u_fill case_cell + SOURCE DIST + PLACED ( 11000 4590 ) N ;
END COMPONENTS
PINS 2 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M5 ( -500 -4500 ) ( 500 4500 )
        + FIXED ( 4000 5000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -500 -4500 ) ( 500 4500 )
        + FIXED ( 10000 5000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 1000 + SHAPE STRIPE ( 4000 500 ) ( 4000 9500 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 3000 4860 ) ( 12000 4860 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 3000 4860 ) ( 12000 * )
      NEW M1 0 + SHAPE FOLLOWPIN ( 7000 4860 ) case_via12
      NEW M2 0 + SHAPE STRIPE ( 4000 4860 ) case_via23
      NEW M3 0 + SHAPE STRIPE ( 4000 4860 ) case_via34
      NEW M4 0 + SHAPE STRIPE ( 4000 4860 ) case_via45
      NEW M4 0 + SHAPE STRIPE ( 4000 1000 ) case_via45 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 1000 + SHAPE STRIPE ( 10000 500 ) ( 10000 9500 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 3000 4590 ) ( 12000 4590 )
      NEW M2 18 + SHAPE FOLLOWPIN ( 3000 4590 ) ( 12000 * )
      NEW M1 0 + SHAPE FOLLOWPIN ( 7500 4590 ) case_via12
      NEW M2 0 + SHAPE STRIPE ( 10000 4590 ) case_via23
      NEW M3 0 + SHAPE STRIPE ( 10000 4590 ) case_via34
      NEW M4 0 + SHAPE STRIPE ( 10000 4590 ) case_via45
      NEW M4 0 + SHAPE STRIPE ( 10000 2000 ) case_via45 ;
END SPECIALNETS
END DESIGN
