VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN peq_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 120000 ) ;
COMPONENTS 3 ;
    - u_lane0 peq_lane + FIXED ( 4320 66000 ) N ;
    - u_lane1 peq_lane + FIXED ( 4320 14310 ) N ;
    - clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 90000 60000 ) N ;
END COMPONENTS
END DESIGN
