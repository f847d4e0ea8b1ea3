# expect: ^power_sources: VPWR has no met5 strap that reaches the west or east side of the die
# a grid that stops at met4, as a partition's would: met1 rails and met4 straps, nothing on met5
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;

PINS 2 ;
    - VPWR + NET VPWR + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met4 ( -800 -24000 ) ( 800 24000 )
        + FIXED ( 30000 30000 ) N ;
    - VGND + NET VGND + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met4 ( -800 -24000 ) ( 800 24000 )
        + FIXED ( 57600 30000 ) N ;
END PINS

SPECIALNETS 2 ;
    - VPWR ( PIN VPWR ) + USE POWER
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 10120 10880 ) ( 109880 10880 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 16320 ) ( 109880 16320 )
      NEW met4 1600 + SHAPE STRIPE ( 30000 6000 ) ( 30000 54000 )
      NEW met4 1600 + SHAPE STRIPE ( 85200 6000 ) ( 85200 54000 ) ;
    - VGND ( PIN VGND ) + USE GROUND
      + ROUTED met1 480 + SHAPE FOLLOWPIN ( 10120 13600 ) ( 109880 13600 )
      NEW met1 480 + SHAPE FOLLOWPIN ( 10120 19040 ) ( 109880 19040 )
      NEW met4 1600 + SHAPE STRIPE ( 57600 6000 ) ( 57600 54000 ) ;
END SPECIALNETS

END DESIGN
