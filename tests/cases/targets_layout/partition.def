VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN peq_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2700 1080 ) ;
COMPONENTS 8 ;
    - tap_0 TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_SL + PLACED ( 270 0 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 0 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_SL + PLACED ( 0 270 ) FS ;
    - flop_3 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 270 ) FS ;
    - flop_4 SDFHx1_ASAP7_75t_SL + PLACED ( 0 540 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_SL + PLACED ( 1350 540 ) N ;
    - fill_0 FILLER_ASAP7_75t_L + PLACED ( 0 810 ) FS ;
END COMPONENTS
END DESIGN
