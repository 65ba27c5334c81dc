VERSION 5.8 ;
DESIGN mxe_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 28620 FS DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_core.u_bank0.u_ram fakeram7_128x64 + FIXED ( 1080 1080 ) N ;
    - u_core.flop SDFHx1_ASAP7_75t_R + PLACED ( 40000 1080 ) N ;
END COMPONENTS
PINS 2 ;
    - opr_a[0] + NET opr_a[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -36 0 ) ( 36 72 ) + PLACED ( 30000 30000 ) N ;
    - drn_valid + NET drn_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M5 ( -36 0 ) ( 36 72 ) + PLACED ( 30000 0 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
