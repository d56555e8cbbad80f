VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN casement_sre ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 60000 ) ;
TRACKS X 16 DO 1875 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 937 STEP 64 LAYER M7 ;
COMPONENTS 6 ;
    - g_bank\[0\].u_bank.u_placed_sram.u_macro fakeram7_64x256 + FIXED ( 4000 4000 ) N ;
    - g_bank\[0\].u_bank.u_flushed_sram.u_macro fakeram7_64x256 + FIXED ( 80000 4000 ) FN ;
    - g_bank\[0\].u_bank.u_context.u_macro fakeregfile_64x64 + FIXED ( 50000 20000 ) N ;
    - stray_inverter INVx2_ASAP7_75t_SL + PLACED ( 38000 10000 ) N ;
    - plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 60000 2000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;
END COMPONENTS
PINS 4 ;
    - arr_valid + NET arr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 60000 0 ) N ;
    - sack_valid + NET sack_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 30000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 30000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 31000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M7 32 + SHAPE STRIPE ( 16 0 ) ( 16 60000 ) ;
END SPECIALNETS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
    - flop_out ( plain_flop QN ) ( stray_inverter A ) + USE SIGNAL ;
END NETS
END DESIGN
