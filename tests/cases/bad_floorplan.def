VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN caledonia_seg ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 422172 107190 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 7778 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 105840 FS DO 7778 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_datapath.u_staging.u_stage_b0_lo.u_macro fakeram7_64x256 + FIXED ( 228092 59280 ) N ;
    - u_datapath.u_staging.u_stage_b1_lo.u_macro fakeram7_64x256 + FIXED ( 291342 59280 ) W ;
    - u_datapath.u_staging.u_stage_b0_hi.u_macro fakeram7_64x256 + FIXED ( 324592 59280 ) FN ;
    - u_datapath.u_staging.u_stage_b1_hi.u_macro fakeram7_64x256 + FIXED ( 380000 59280 ) N ;
    - u_control.u_config_memory.u_av_ram.u_macro fakeram7_64x256 + FIXED ( 115580 59280 ) FN ;
    - u_control.u_config_memory.u_qpc_ram.u_macro fakeram_256x128 + FIXED ( 6000 1104 ) FN ;
    - u_control.u_config_memory.u_sge_ram.u_macro fakeram_256x128 + FIXED ( 84800 1104 ) N ;
    - u_control.u_request_queue.u_rq_ram0.u_macro fakeregfile_128x64 + FIXED ( 163080 72480 ) FN ;
    - u_control.u_request_queue.u_rq_ram1.u_macro fakeregfile_128x64 + FIXED ( 185480 72480 ) N ;
    - u_control.u_request_queue.u_rq_ram2.u_macro fakeregfile_128x64 + FIXED ( 193840 72480 ) FN ;
    - u_datapath.u_output.beat_q BUFx2_ASAP7_75t_L + PLACED ( 230000 60000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 210000 0 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 211000 107190 ) N ;
    - pkt_tdata[0] + NET pkt_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 230000 107190 ) N ;
    - pkt_tdata[8] + NET pkt_tdata[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 229000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 5000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 0 6000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
    - pkt_tdata[0] ( PIN pkt_tdata[0] ) + USE SIGNAL ;
    - pkt_tdata[8] ( PIN pkt_tdata[8] ) + USE SIGNAL
      + ROUTED M8 ( 10000 1000 ) ( 20000 1000 ) ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
