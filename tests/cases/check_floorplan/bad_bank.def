VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN l2s_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 124320 82890 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 2222 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 80460 FS DO 2222 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_tag.u_macro fakeram7_64x256 + FIXED ( 20000 10000 ) E + HALO 2160 2160 2160 2160 ;
    - u_state.u_macro fakeregfile_64x64 + FIXED ( 80000 10000 ) N ;
    - u_sync.stage1_reg SDFHx1_ASAP7_75t_R + PLACED ( 19000 9990 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 60012 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 60108 82698 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 192 ) + FIXED ( 60204 0 ) N ;
END PINS
NETS 3 ;
    - core_clk ( PIN core_clk ) ( u_sync.stage1_reg CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_sync.stage1_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_sync.stage1_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
