# Lane floorplan with bank u_bank3 left unmirrored and ucode_valid on the
# north edge. check_floorplan.tcl must fail macros/orient and pins/edges.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zsc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 171720 171720 ) ;

COMPONENTS 8 ;
    - u_bank0 fakeram_256x128 + FIXED ( 2160 85560 ) FN ;
    - u_bank1 fakeram_256x128 + FIXED ( 22880 85560 ) FN ;
    - u_bank2 fakeram_256x128 + FIXED ( 43600 85560 ) FN ;
    - u_bank3 fakeram_256x128 + FIXED ( 64320 85560 ) N ;
    - u_bank4 fakeram_256x128 + FIXED ( 85040 85560 ) FN ;
    - u_bank5 fakeram_256x128 + FIXED ( 105760 85560 ) FN ;
    - u_bank6 fakeram_256x128 + FIXED ( 126480 85560 ) FN ;
    - u_bank7 fakeram_256x128 + FIXED ( 147200 85560 ) FN ;
END COMPONENTS

PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 171720 85860 ) W ;
    - ucode_valid + NET ucode_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 120000 171720 ) S ;
    - sum_valid + NET sum_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 171720 60000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 171720 40000 ) W ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 171720 30000 ) W ;
END PINS

NETS 5 ;
    - core_clk ( PIN core_clk ) ;
    - ucode_valid ( PIN ucode_valid ) ;
    - sum_valid ( PIN sum_valid ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
END NETS

END DESIGN
