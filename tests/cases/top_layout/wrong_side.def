VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN peq_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 57240 49950 ) ;
ROW ROW_0 asap7sc7p5t 1080 2160 FS DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 47520 N DO 1000 BY 1 STEP 54 0 ;
TRACKS X 0 DO 894 STEP 64 LAYER M6 ;
VIAS 1 ;
    - via8_9_2_2 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 39 39 20  + ROWCOL 2 2  ;
END VIAS
COMPONENTS 14 ;
    - TAP_0 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 2160 ) FS ;
    - TAP_1 TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 1080 47520 ) N ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 1188 2160 ) FS ;
    - output1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 54000 2160 ) FS ;
    - u_out.valid_inv INVx1_ASAP7_75t_R + PLACED ( 54000 47520 ) N ;
    - u_history.g_ram\[0\].u_ram.u_macro fakeram_256x128 + FIXED ( 44000 27000 ) FN ;
    - u_history.g_ram\[1\].u_ram.u_macro fakeram_256x128 + FIXED ( 50000 27000 ) N ;
    - u_history.g_ram\[2\].u_ram.u_macro fakeram_256x128 + FIXED ( 44000 3000 ) FN ;
    - u_history.g_ram\[3\].u_ram.u_macro fakeram_256x128 + FIXED ( 50000 3000 ) N ;
    - u_kernel_bank.u_ram.u_macro fakeram7_64x256 + FIXED ( 30000 30000 ) N ;
    - u_lane0 peq_lane + FIXED ( 4320 33000 ) N ;
    - u_lane1 peq_lane + FIXED ( 4320 23000 ) N ;
    - u_lane2 peq_lane + FIXED ( 4320 13000 ) N ;
    - u_lane3 peq_lane + FIXED ( 4320 3000 ) N ;
END COMPONENTS
PINS 18 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -20000 ) ( 800 20000 )
        + FIXED ( 28000 24975 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -20000 ) ( 800 20000 )
        + FIXED ( 30000 24975 ) N ;
    - axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 49908 ) N ;
    - axi_rst_n + NET axi_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20096 49908 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20192 49908 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20288 49908 ) N ;
    - s_axi_awvalid + NET s_axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20384 49908 ) N ;
    - fec_trigger + NET fec_trigger + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 57205 25256 ) N ;
    - out_data[0] + NET out_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 57205 25128 ) N ;
    - out_valid + NET out_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -35 -16 ) ( 35 16 )
        + FIXED ( 57205 25000 ) N ;
    - fwd_clk0 + NET fwd_clk0 + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 37000 ) N ;
    - lane0_data[0] + NET lane0_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 36520 ) N ;
    - lane0_frame + NET lane0_frame + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 37480 ) N ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 57228 20000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20192 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20288 42 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20384 42 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 4320 11000 ) ( 24320 13000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 2430 ) ( 55080 2430 )
      NEW M9 1600 + SHAPE STRIPE ( 28000 4975 ) ( 28000 44975 )
      NEW M8 0 + SHAPE STRIPE ( 28000 24000 ) via8_9_2_2 ;
    - VSS ( PIN VSS ) ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 1080 2160 ) ( 55080 2160 )
      NEW M9 1600 + SHAPE STRIPE ( 30000 4975 ) ( 30000 44975 )
      NEW M8 0 + SHAPE STRIPE ( 30000 24000 ) via8_9_2_2 ;
END SPECIALNETS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( output1 A ) + USE CLOCK
      + ROUTED M5 ( 20192 49908 ) ( * 40000 )
      NEW M6 ( 20192 40000 ) ( 54100 * )
      NEW M7 ( 54100 40000 ) ( * 2295 )
      NEW M2 TAPER ( 54135 2295 ) RECT ( -9 -9 9 9 )
      NEW M5 ( 20192 40000 ) VIA56
      NEW M6 ( 54100 40000 ) VIA67
      NEW M6 ( 54100 2295 ) VIA67 ;
    - out_valid ( PIN out_valid ) ( u_out.valid_inv Y ) + USE SIGNAL
      + ROUTED M2 ( 54081 47655 ) ( 54500 * )
      NEW M3 ( 54500 47655 ) ( * 25000 )
      NEW M4 ( 54500 25000 ) ( 56000 * )
      NEW M6 ( 56000 25000 ) ( 57240 * )
      NEW M1 ( 54081 47655 ) VIA12
      NEW M2 ( 54500 47655 ) VIA23
      NEW M3 ( 54500 25000 ) VIA34
      NEW M4 ( 56000 25000 ) VIA45
      NEW M5 ( 56000 25000 ) VIA56 ;
    - scan_en ( PIN scan_en ) + USE SIGNAL ;
END NETS
END DESIGN
