# Lane layout with the cells missing and two of three cells SLVT.
# layout_figures.tcl must fail utilization (35%, target 54%) and slvt.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zsc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 182520 182520 ) ;

ROW ROW_0 asap7sc7p5t 2160 2160 N DO 3300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 180090 FS DO 3300 BY 1 STEP 54 0 ;

COMPONENTS 11 ;
    - u_bank0/u_ram fakeram_256x128 + FIXED ( 2160 2160 ) FN ;
    - u_bank1/u_ram fakeram_256x128 + FIXED ( 2160 96144 ) FN ;
    - u_bank2/u_ram fakeram_256x128 + FIXED ( 22896 2160 ) FN ;
    - u_bank3/u_ram fakeram_256x128 + FIXED ( 22896 96144 ) FN ;
    - u_bank4/u_ram fakeram_256x128 + FIXED ( 43578 2160 ) FN ;
    - u_bank5/u_ram fakeram_256x128 + FIXED ( 43578 96144 ) FN ;
    - u_bank6/u_ram fakeram_256x128 + FIXED ( 64314 2160 ) FN ;
    - u_bank7/u_ram fakeram_256x128 + FIXED ( 64314 96144 ) FN ;
    - u_slow BUFx2_ASAP7_75t_R + PLACED ( 120000 2160 ) N ;
    - u_fast0 BUFx2_ASAP7_75t_SL + PLACED ( 121080 2160 ) N ;
    - u_fast1 BUFx2_ASAP7_75t_SL + PLACED ( 122160 2160 ) N ;
END COMPONENTS

END DESIGN
