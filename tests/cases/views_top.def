VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN views_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1920 1080 ) ;
TRACKS X 16 DO 30 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 16 STEP 64 LAYER M7 ;
COMPONENTS 0 ;
END COMPONENTS
PINS 2 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -100 ) ( 12 0 )
  + PLACED ( 960 1080 ) N ;
- dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 0 ) ( 12 100 )
  + PLACED ( 480 0 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
