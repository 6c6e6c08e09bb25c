VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ce_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 290000 190000 ) ;
ROW ROW_0 asap7sc7p5t 5400 5400 N DO 5170 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 5400 184330 N DO 5170 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_part0 ce_part + FIXED ( 5400 100000 ) N ;
    - u_part1 ce_part + FIXED ( 184600 100000 ) FN ;
    - u_part2 ce_part + FIXED ( 5400 5400 ) FS ;
    - u_part3 ce_part + FIXED ( 184600 5400 ) S ;
END COMPONENTS
END DESIGN
