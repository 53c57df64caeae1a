VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 10 ;
    - TAP_TAPCELL_ROW_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_core.inv INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - u_core.flop DFFHQNx1_ASAP7_75t_L + PLACED ( 2160 270 ) FS ;
    - spare_0_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 5400 0 ) N ;
    - spare_0_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 5562 0 ) N ;
    - spare_0_sdfh_0 SDFHx1_ASAP7_75t_L + FIXED ( 6642 0 ) N ;
    - spare_1_tielo_0 TIELOx1_ASAP7_75t_R + FIXED ( 7398 270 ) FS ;
    - spare_1_nand2_0 NAND2x1_ASAP7_75t_R + FIXED ( 7560 270 ) FS ;
    - spare_1_sdfh_0 SDFHx1_ASAP7_75t_L
      + FIXED ( 7884 270 ) FS ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 9720 0 ) N ;
END COMPONENTS
PINS 1 ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 1 ;
    - d ( PIN d ) ( u_core.inv A ) + USE SIGNAL ;
END NETS
END DESIGN
