# Placed partition with one fault for each floorplan target: a core far too large, the west macro
# turned away from the middle, a buffer in its halo, scan_out on the west edge, a wire on M7
# and a broken chain
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN subchannel_scheduler ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 59562 110160 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1063 BY 400 STEP 54 270 ;
COMPONENTS 4 ;
    - g_buffer_west sram_2p_128x64 + FIXED ( 1080 2160 ) FN ;
    - g_buffer_east sram_2p_128x64 + FIXED ( 38448 2160 ) FN ;
    - halo_buffer BUFx2_ASAP7_75t_R + PLACED ( 22000 1080 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 24300 1080 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 29808 110118 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4000 ) N ;
END PINS
NETS 5 ;
    - clk ( PIN clk ) ( flop_0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( flop_0 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - chain_0 ( flop_0 QN ) ( halo_buffer A ) + USE SIGNAL
      + ROUTED M6 ( 25000 1215 ) ( 25000 30000 ) VIA67
      NEW M7 ( 25000 30000 ) ( 22135 * ) ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
