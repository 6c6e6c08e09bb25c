VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ce_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - u_lane_inv INVx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - u_lane_nand NAND2xp5_ASAP7_75t_SL + PLACED ( 2000 1080 ) N ;
    - u_lane_buf BUFx2_ASAP7_75t_L + PLACED ( 3000 1080 ) N ;
    - u_lane_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 4000 1080 ) N ;
    - u_tap TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) N ;
END COMPONENTS
END DESIGN
