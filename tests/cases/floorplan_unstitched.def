# Placed partition whose scan flip-flop is not on a chain yet
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN subchannel_scheduler ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 59562 42660 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1063 BY 150 STEP 54 270 ;
COMPONENTS 3 ;
    - g_buffer_west sram_2p_128x64 + FIXED ( 1080 2160 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 24300 1080 ) N ;
    - scan_out_tie TIELOx1_ASAP7_75t_L + PLACED ( 56000 1080 ) N ;
END COMPONENTS
PINS 33 ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2000 ) N ;
    - scan_out[0] + NET scan_out_low + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 2000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4000 ) N ;
    - scan_out[1] + NET scan_out_low + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 4000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 6000 ) N ;
    - scan_out[2] + NET scan_out_low + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 6000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 8000 ) N ;
    - scan_out[3] + NET scan_out_low + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 8000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 10000 ) N ;
    - scan_out[4] + NET scan_out_low + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 10000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 12000 ) N ;
    - scan_out[5] + NET scan_out_low + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 12000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 14000 ) N ;
    - scan_out[6] + NET scan_out_low + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 14000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 16000 ) N ;
    - scan_out[7] + NET scan_out_low + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 16000 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 18000 ) N ;
    - scan_out[8] + NET scan_out_low + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 18000 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20000 ) N ;
    - scan_out[9] + NET scan_out_low + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 20000 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 22000 ) N ;
    - scan_out[10] + NET scan_out_low + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 22000 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 24000 ) N ;
    - scan_out[11] + NET scan_out_low + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 24000 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 26000 ) N ;
    - scan_out[12] + NET scan_out_low + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 26000 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 28000 ) N ;
    - scan_out[13] + NET scan_out_low + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 28000 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 30000 ) N ;
    - scan_out[14] + NET scan_out_low + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 30000 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 32000 ) N ;
    - scan_out[15] + NET scan_out_low + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 32000 ) N ;
END PINS
NETS 18 ;
    - scan_en ( PIN scan_en ) ( flop_0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) + USE SIGNAL ;
    - scan_out_low ( scan_out_tie L ) ( PIN scan_out[0] ) ( PIN scan_out[1] ) ( PIN scan_out[2] ) ( PIN scan_out[3] ) ( PIN scan_out[4] ) ( PIN scan_out[5] ) ( PIN scan_out[6] ) ( PIN scan_out[7] ) ( PIN scan_out[8] ) ( PIN scan_out[9] ) ( PIN scan_out[10] ) ( PIN scan_out[11] ) ( PIN scan_out[12] ) ( PIN scan_out[13] ) ( PIN scan_out[14] ) ( PIN scan_out[15] ) + USE SIGNAL ;
END NETS
END DESIGN
