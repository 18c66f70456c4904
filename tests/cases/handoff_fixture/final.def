VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lanecodec ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
PINS 5 ;
- clk + NET clk + DIRECTION INPUT + USE CLOCK
  + PORT
    + LAYER M4 ( -50 -50 ) ( 50 50 )
    + PLACED ( 1000 0 ) N ;
- din + NET din + DIRECTION INPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -50 -50 ) ( 50 50 )
    + PLACED ( 3000 0 ) N ;
- dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
  + PORT
    + LAYER M4 ( -50 -50 ) ( 50 50 )
    + PLACED ( 5000 0 ) N ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + PORT
    + LAYER M9 ( -200 -200 ) ( 200 200 )
    + PLACED ( 5000 2000 ) N ;
- VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
  + PORT
    + LAYER M9 ( -200 -200 ) ( 200 200 )
    + PLACED ( 5000 6000 ) N ;
END PINS
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M9 400 + SHAPE STRIPE ( 0 2000 ) ( 10000 2000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M9 400 + SHAPE STRIPE ( 0 6000 ) ( 10000 6000 ) ;
END SPECIALNETS
END DESIGN
