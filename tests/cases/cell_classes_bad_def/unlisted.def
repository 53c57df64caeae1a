VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 6 ;
    - TAP_TAPCELL_ROW_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_core.inv INVx1_ASAP7_75t_R + PLACED ( 1080 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 2160 0 ) N ;
    - net_fix_1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 4860 0 ) N ;
    - u_core.state$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 3240 0 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 9720 0 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( u_core.state$_DFF_P_ CLK ) + USE CLOCK ;
    - d ( PIN d ) ( u_core.inv A ) + USE SIGNAL ;
    - u_core.n1 ( u_core.inv Y ) ( hold1 A ) + USE SIGNAL ;
    - net1 ( hold1 Y ) ( net_fix_1 A ) + USE SIGNAL
      + ROUTED M2 ( 1500 200 ) ( 2500 * ) ;
    - net2 ( net_fix_1 Y ) ( u_core.state$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
