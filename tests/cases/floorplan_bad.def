VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hoiho_ctw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 363900 286200 ) ;
COMPONENTS 14 ;
    - u_link_banks.u_link_bank0.u_macro fakeram7_2048x39 + FIXED ( 0 119568 ) FN ;
    - u_link_banks.u_link_bank1.u_macro fakeram7_2048x39 + FIXED ( 32330 119568 ) N ;
    - u_link_banks.u_link_bank2.u_macro fakeram7_2048x39 + FIXED ( 52660 119568 ) N ;
    - u_link_banks.u_link_bank3.u_macro fakeram7_2048x39 + FIXED ( 84990 119568 ) N ;
    - u_link_banks.u_link_bank4.u_macro fakeram7_2048x39 + FIXED ( 105320 119568 ) FN ;
    - u_link_banks.u_link_bank5.u_macro fakeram7_2048x39 + FIXED ( 137650 119568 ) N ;
    - u_link_banks.u_link_bank6.u_macro fakeram7_2048x39 + FIXED ( 157980 119568 ) FN ;
    - u_link_banks.u_link_bank7.u_macro fakeram7_2048x39 + FIXED ( 190310 119568 ) N ;
    - u_head_cache.u_head_data0.u_macro fakeram_256x128 + FIXED ( 363440 86260 ) N ;
    - u_head_cache.u_head_data1.u_macro fakeram_256x128 + FIXED ( 363440 2260 ) N ;
    - u_head_cache.u_head_data2.u_macro fakeram_256x128 + FIXED ( 336720 86260 ) N ;
    - u_head_cache.u_head_data3.u_macro fakeram_256x128 + FIXED ( 336720 2260 ) N ;
    - u_head_cache.u_head_tag0.u_macro fakeram7_256x34 + FIXED ( 317790 128260 ) N ;
    - u_head_cache.u_head_tag1.u_macro fakeram7_256x34 + FIXED ( 317790 84260 ) N ;
END COMPONENTS
PINS 10 ;
    - axi_awvalid + NET axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 20028 200 ) N ;
    - axi_awready + NET axi_awready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 10044 200 ) N ;
    - axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 250044 200 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 210012 200 ) N ;
    - vdec_valid + NET vdec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 50028 ) N ;
    - disp_req_valid + NET disp_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 227800 200028 ) N ;
    - disp_rsp_last + NET disp_rsp_last + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 300012 171964 ) N ;
    - disp_rsp_valid + NET disp_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 300012 200 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 22908 286000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 23004 286000 ) N ;
END PINS
BLOCKAGES 9 ;
    - LAYER M1 RECT ( 218300 186200 ) ( 363900 286200 ) ;
    - LAYER M2 RECT ( 218300 186200 ) ( 363900 286200 ) ;
    - LAYER M3 RECT ( 218300 186200 ) ( 363900 286200 ) ;
    - LAYER M4 RECT ( 218300 186200 ) ( 363900 286200 ) ;
    - LAYER M5 RECT ( 218300 186200 ) ( 363900 286200 ) ;
    - LAYER M6 RECT ( 218300 186200 ) ( 363900 286200 ) ;
    - LAYER M8 RECT ( 218300 186200 ) ( 363900 286200 ) ;
    - LAYER M9 RECT ( 218300 186200 ) ( 363900 286200 ) ;
    - PLACEMENT RECT ( 218300 186200 ) ( 363900 286200 ) ;
END BLOCKAGES
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
