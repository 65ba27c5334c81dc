VERSION 5.8 ;
DESIGN mxe_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 100000 ) ;
COMPONENTS 2 ;
    - u_core.u_bank0.u_ram fakeram7_64x256 + FIXED ( 1080 1080 ) MY ;
    - u_core.u_bank1.u_ram fakeram7_128x64 + FIXED ( 1080 30000 ) MY ;
END COMPONENTS
END DESIGN
