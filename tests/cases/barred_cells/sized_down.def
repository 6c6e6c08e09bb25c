VERSION 5.8 ;
DESIGN sized_down ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 4 ;
    - u_inv INVx2_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - rebuffer7 INVxp33_ASAP7_75t_R + PLACED ( 2000 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
END COMPONENTS
END DESIGN
