VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ce_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1080 810 ) ;
ROW ROW_0 asap7sc7p5t 0 270 N DO 10 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_lane_inv0 INVx1_ASAP7_75t_L + PLACED ( 0 270 ) N ;
    - u_lane_inv1 INVx1_ASAP7_75t_L + PLACED ( 162 270 ) N ;
    - u_lane_inv2 INVx1_ASAP7_75t_L + PLACED ( 324 270 ) N ;
END COMPONENTS
END DESIGN
