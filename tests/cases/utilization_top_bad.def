# Top with its partitions 12 um apart, far below its utilization, one partition and the tracker
# turned over, and a mesh port on the south edge
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bannerstone_sch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 292000 80000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 5367 BY 288 STEP 54 270 ;
COMPONENTS 6 ;
    - u_subchannel0 subchannel_scheduler + FIXED ( 11000 6000 ) N ;
    - u_subchannel1 subchannel_scheduler + FIXED ( 82562 6000 ) N ;
    - u_subchannel2 subchannel_scheduler + FIXED ( 154124 6000 ) N ;
    - u_subchannel3 subchannel_scheduler + FIXED ( 225686 6000 ) S ;
    - u_read_tracker0.u_ram.u_macro sram_1p_256x64 + FIXED ( 120000 60000 ) FS ;
    - u_mesh_buffer BUFx2_ASAP7_75t_R + PLACED ( 60000 70000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 146000 79958 ) N ;
    - mesh0_req_valid + NET mesh0_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 42 ) N ;
    - dfi0_cs_n[0] + NET dfi0_cs_n[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30000 42 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_subchannel0 clk ) + USE CLOCK ;
    - mesh0_req_valid ( PIN mesh0_req_valid ) ( u_mesh_buffer A ) + USE SIGNAL ;
    - dfi0_cs_n[0] ( PIN dfi0_cs_n[0] ) ( u_subchannel0 dfi_cs_n[0] ) + USE SIGNAL ;
END NETS
END DESIGN
