VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 3 ;
    - TAP_TAPCELL_ROW_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_core.inv INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 9720 0 ) N ;
END COMPONENTS
PINS 1 ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 1 ;
    - d ( PIN d ) ( u_core.inv A ) + USE SIGNAL ;
END NETS
END DESIGN
