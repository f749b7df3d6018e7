# Top layout with the east column moved 9.504 um east. layout_figures.tcl
# must fail the channels u_eq|u_lane1 and u_eq|u_lane3 (20.088 um) and the
# east margin.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN zsc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 617652 411750 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 11398 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 410400 FS DO 11398 BY 1 STEP 54 0 ;

COMPONENTS 6 ;
    - u_eq zsc_eq + FIXED ( 205632 210816 ) N ;
    - u_lane0 zsc_lane + FIXED ( 12096 210816 ) N ;
    - u_lane1 zsc_lane + FIXED ( 410400 210816 ) FN ;
    - u_lane2 zsc_lane + FIXED ( 12096 17280 ) N ;
    - u_lane3 zsc_lane + FIXED ( 410400 17280 ) FN ;
    - u_root BUFx2_ASAP7_75t_R + PLACED ( 300000 100000 ) N ;
END COMPONENTS

END DESIGN
