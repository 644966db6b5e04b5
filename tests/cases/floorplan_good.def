# Small placed partition that meets every floorplan and scan target
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN subchannel_scheduler ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 59562 42660 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1063 BY 149 STEP 54 270 ;
COMPONENTS 37 ;
    - g_buffer_west sram_2p_128x64 + FIXED ( 1080 2160 ) N ;
    - g_buffer_east sram_2p_128x64 + FIXED ( 38448 2160 ) FN ;
    - tap_west TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 23166 1080 ) N ;
    - tap_east TAPCELL_ASAP7_75t_L + SOURCE DIST + FIXED ( 36288 1080 ) N ;
    - scan_enable_buffer BUFx2_ASAP7_75t_R + PLACED ( 27000 41040 ) N ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 24300 1080 ) N ;
    - lockup_0 DLLx1_ASAP7_75t_L + PLACED ( 30000 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 24300 1620 ) N ;
    - lockup_1 DLLx1_ASAP7_75t_L + PLACED ( 30000 1620 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 24300 2160 ) N ;
    - lockup_2 DLLx1_ASAP7_75t_L + PLACED ( 30000 2160 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 24300 2700 ) N ;
    - lockup_3 DLLx1_ASAP7_75t_L + PLACED ( 30000 2700 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 24300 3240 ) N ;
    - lockup_4 DLLx1_ASAP7_75t_L + PLACED ( 30000 3240 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 24300 3780 ) N ;
    - lockup_5 DLLx1_ASAP7_75t_L + PLACED ( 30000 3780 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 24300 4320 ) N ;
    - lockup_6 DLLx1_ASAP7_75t_L + PLACED ( 30000 4320 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 24300 4860 ) N ;
    - lockup_7 DLLx1_ASAP7_75t_L + PLACED ( 30000 4860 ) N ;
    - flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 24300 5400 ) N ;
    - lockup_8 DLLx1_ASAP7_75t_L + PLACED ( 30000 5400 ) N ;
    - flop_9 SDFHx1_ASAP7_75t_R + PLACED ( 24300 5940 ) N ;
    - lockup_9 DLLx1_ASAP7_75t_L + PLACED ( 30000 5940 ) N ;
    - flop_10 SDFHx1_ASAP7_75t_R + PLACED ( 24300 6480 ) N ;
    - lockup_10 DLLx1_ASAP7_75t_L + PLACED ( 30000 6480 ) N ;
    - flop_11 SDFHx1_ASAP7_75t_R + PLACED ( 24300 7020 ) N ;
    - lockup_11 DLLx1_ASAP7_75t_L + PLACED ( 30000 7020 ) N ;
    - flop_12 SDFHx1_ASAP7_75t_R + PLACED ( 24300 7560 ) N ;
    - lockup_12 DLLx1_ASAP7_75t_L + PLACED ( 30000 7560 ) N ;
    - flop_13 SDFHx1_ASAP7_75t_R + PLACED ( 24300 8100 ) N ;
    - lockup_13 DLLx1_ASAP7_75t_L + PLACED ( 30000 8100 ) N ;
    - flop_14 SDFHx1_ASAP7_75t_R + PLACED ( 24300 8640 ) N ;
    - lockup_14 DLLx1_ASAP7_75t_L + PLACED ( 30000 8640 ) N ;
    - flop_15 SDFHx1_ASAP7_75t_R + PLACED ( 24300 9180 ) N ;
    - lockup_15 DLLx1_ASAP7_75t_L + PLACED ( 30000 9180 ) N ;
END COMPONENTS
PINS 38 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 29808 42618 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 28800 42618 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 27600 42618 ) N ;
    - dfi_cs_n[0] + NET dfi_cs_n[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 40500 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 2000 ) N ;
    - scan_out[0] + NET scan_out_0 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 2000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 4000 ) N ;
    - scan_out[1] + NET scan_out_1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 4000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 6000 ) N ;
    - scan_out[2] + NET scan_out_2 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 6000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 8000 ) N ;
    - scan_out[3] + NET scan_out_3 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 8000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 10000 ) N ;
    - scan_out[4] + NET scan_out_4 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 10000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 12000 ) N ;
    - scan_out[5] + NET scan_out_5 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 12000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 14000 ) N ;
    - scan_out[6] + NET scan_out_6 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 14000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 16000 ) N ;
    - scan_out[7] + NET scan_out_7 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 16000 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 18000 ) N ;
    - scan_out[8] + NET scan_out_8 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 18000 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20000 ) N ;
    - scan_out[9] + NET scan_out_9 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 20000 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 22000 ) N ;
    - scan_out[10] + NET scan_out_10 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 22000 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 24000 ) N ;
    - scan_out[11] + NET scan_out_11 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 24000 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 26000 ) N ;
    - scan_out[12] + NET scan_out_12 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 26000 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 28000 ) N ;
    - scan_out[13] + NET scan_out_13 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 28000 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 30000 ) N ;
    - scan_out[14] + NET scan_out_14 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 30000 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 32000 ) N ;
    - scan_out[15] + NET scan_out_15 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 59520 32000 ) N ;
END PINS
NETS 55 ;
    - clk ( PIN clk ) ( flop_0 CLK ) ( lockup_0 CLK ) ( flop_1 CLK ) ( lockup_1 CLK ) ( flop_2 CLK ) ( lockup_2 CLK ) ( flop_3 CLK ) ( lockup_3 CLK ) ( flop_4 CLK ) ( lockup_4 CLK ) ( flop_5 CLK ) ( lockup_5 CLK ) ( flop_6 CLK ) ( lockup_6 CLK ) ( flop_7 CLK ) ( lockup_7 CLK ) ( flop_8 CLK ) ( lockup_8 CLK ) ( flop_9 CLK ) ( lockup_9 CLK ) ( flop_10 CLK ) ( lockup_10 CLK ) ( flop_11 CLK ) ( lockup_11 CLK ) ( flop_12 CLK ) ( lockup_12 CLK ) ( flop_13 CLK ) ( lockup_13 CLK ) ( flop_14 CLK ) ( lockup_14 CLK ) ( flop_15 CLK ) ( lockup_15 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( scan_enable_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 42 40000 ) ( 27054 * ) VIA34
      NEW M3 ( 27054 40000 ) ( * 41445 ) VIA23
      NEW M2 ( 27054 41445 ) ( 27135 * ) ;
    - scan_enable ( scan_enable_buffer Y ) ( flop_0 SE ) ( flop_1 SE ) ( flop_2 SE ) ( flop_3 SE ) ( flop_4 SE ) ( flop_5 SE ) ( flop_6 SE ) ( flop_7 SE ) ( flop_8 SE ) ( flop_9 SE ) ( flop_10 SE ) ( flop_11 SE ) ( flop_12 SE ) ( flop_13 SE ) ( flop_14 SE ) ( flop_15 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop_0 SI ) + USE SIGNAL ;
    - chain_0 ( flop_0 QN ) ( lockup_0 D ) + USE SIGNAL ;
    - scan_out_0 ( lockup_0 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop_1 SI ) + USE SIGNAL ;
    - chain_1 ( flop_1 QN ) ( lockup_1 D ) + USE SIGNAL ;
    - scan_out_1 ( lockup_1 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( flop_2 SI ) + USE SIGNAL ;
    - chain_2 ( flop_2 QN ) ( lockup_2 D ) + USE SIGNAL ;
    - scan_out_2 ( lockup_2 Q ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( flop_3 SI ) + USE SIGNAL ;
    - chain_3 ( flop_3 QN ) ( lockup_3 D ) + USE SIGNAL ;
    - scan_out_3 ( lockup_3 Q ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( flop_4 SI ) + USE SIGNAL ;
    - chain_4 ( flop_4 QN ) ( lockup_4 D ) + USE SIGNAL ;
    - scan_out_4 ( lockup_4 Q ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( flop_5 SI ) + USE SIGNAL ;
    - chain_5 ( flop_5 QN ) ( lockup_5 D ) + USE SIGNAL ;
    - scan_out_5 ( lockup_5 Q ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( flop_6 SI ) + USE SIGNAL ;
    - chain_6 ( flop_6 QN ) ( lockup_6 D ) + USE SIGNAL ;
    - scan_out_6 ( lockup_6 Q ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( flop_7 SI ) + USE SIGNAL ;
    - chain_7 ( flop_7 QN ) ( lockup_7 D ) + USE SIGNAL ;
    - scan_out_7 ( lockup_7 Q ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( flop_8 SI ) + USE SIGNAL ;
    - chain_8 ( flop_8 QN ) ( lockup_8 D ) + USE SIGNAL ;
    - scan_out_8 ( lockup_8 Q ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( flop_9 SI ) + USE SIGNAL ;
    - chain_9 ( flop_9 QN ) ( lockup_9 D ) + USE SIGNAL ;
    - scan_out_9 ( lockup_9 Q ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( flop_10 SI ) + USE SIGNAL ;
    - chain_10 ( flop_10 QN ) ( lockup_10 D ) + USE SIGNAL ;
    - scan_out_10 ( lockup_10 Q ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( flop_11 SI ) + USE SIGNAL ;
    - chain_11 ( flop_11 QN ) ( lockup_11 D ) + USE SIGNAL ;
    - scan_out_11 ( lockup_11 Q ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( flop_12 SI ) + USE SIGNAL ;
    - chain_12 ( flop_12 QN ) ( lockup_12 D ) + USE SIGNAL ;
    - scan_out_12 ( lockup_12 Q ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( flop_13 SI ) + USE SIGNAL ;
    - chain_13 ( flop_13 QN ) ( lockup_13 D ) + USE SIGNAL ;
    - scan_out_13 ( lockup_13 Q ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( flop_14 SI ) + USE SIGNAL ;
    - chain_14 ( flop_14 QN ) ( lockup_14 D ) + USE SIGNAL ;
    - scan_out_14 ( lockup_14 Q ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( flop_15 SI ) + USE SIGNAL ;
    - chain_15 ( flop_15 QN ) ( lockup_15 D ) + USE SIGNAL ;
    - scan_out_15 ( lockup_15 Q ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - req_valid ( PIN req_valid ) + USE SIGNAL ;
    - dfi_cs_n[0] ( PIN dfi_cs_n[0] ) + USE SIGNAL ;
    - test_mode ( PIN test_mode ) + USE SIGNAL ;
END NETS
END DESIGN
