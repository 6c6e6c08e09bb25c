VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_on_m3 ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10800 ) ;
COMPONENTS 4 ;
- root BUFx4f_ASAP7_75t_L + PLACED ( 1080 1080 ) N ;
- leaf BUFx4f_ASAP7_75t_L + PLACED ( 12096 1080 ) N ;
- first SDFHx1_ASAP7_75t_L + PLACED ( 14040 1080 ) N ;
- second SDFHx1_ASAP7_75t_L + PLACED ( 14040 2160 ) N ;
END COMPONENTS
PINS 1 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + LAYER M4 ( -12 -12 ) ( 12 12 )
  + PLACED ( 0 1224 ) N ;
END PINS
NETS 3 ;
- clk ( PIN clk ) ( root A ) + USE CLOCK
  + ROUTED M4 ( 0 1224 ) ( 1152 1224 ) ;
- trunk ( root Y ) ( leaf A ) + USE CLOCK
  + ROUTED M3 ( 1584 1224 ) ( 1584 8064 )
    NEW M4 ( 1584 8064 ) ( 12528 8064 )
    NEW M3 ( 12528 8064 ) ( 12528 1224 ) ;
- leaf_clock ( leaf Y ) ( first CLK ) ( second CLK ) + USE CLOCK
  + ROUTED M2 ( 12960 1224 ) ( 14256 1224 )
    NEW M3 ( 14256 1224 ) ( 14256 2304 ) ;
END NETS
END DESIGN
