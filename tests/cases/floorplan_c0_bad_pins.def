VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
# C0's macro band and cell area with pins off their edges, outside their spans
# and too close.
DESIGN hoiho_ctw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 331020 212220 ) ;
ROW ROW_0 asap7sc7p5t 0 10260 N DO 6130 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 35262 150120 N DO 73 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 63612 150120 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 116262 150120 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 168912 150120 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 221562 150120 N DO 148 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 270648 150120 N DO 147 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 308286 150120 N DO 74 BY 1 STEP 54 0 ;
COMPONENTS 44 ;
    - u_allocator.u_free_ram0.u_macro fakeram_256x64 + FIXED ( 314300 170208 ) N ;
    - u_allocator.u_free_ram1.u_macro fakeram_256x64 + FIXED ( 314300 126240 ) N ;
    - u_head_cache.u_head_data0.u_macro fakeram_256x128 + FIXED ( 251890 128208 ) FN ;
    - u_head_cache.u_head_data1.u_macro fakeram_256x128 + FIXED ( 251890 42240 ) FN ;
    - u_head_cache.u_head_data2.u_macro fakeram_256x128 + FIXED ( 280610 128208 ) N ;
    - u_head_cache.u_head_data3.u_macro fakeram_256x128 + FIXED ( 280610 42240 ) N ;
    - u_head_cache.u_head_tag0.u_macro fakeram7_256x34 + FIXED ( 297330 170208 ) FN ;
    - u_head_cache.u_head_tag1.u_macro fakeram7_256x34 + FIXED ( 297330 126240 ) FN ;
    - u_link_banks.u_link_bank0.u_macro fakeram7_2048x39 + FIXED ( 41250 45600 ) FN ;
    - u_link_banks.u_link_bank1.u_macro fakeram7_2048x39 + FIXED ( 73580 45600 ) N ;
    - u_link_banks.u_link_bank2.u_macro fakeram7_2048x39 + FIXED ( 93910 45600 ) FN ;
    - u_link_banks.u_link_bank3.u_macro fakeram7_2048x39 + FIXED ( 126240 45600 ) N ;
    - u_link_banks.u_link_bank4.u_macro fakeram7_2048x39 + FIXED ( 146570 45600 ) FN ;
    - u_link_banks.u_link_bank5.u_macro fakeram7_2048x39 + FIXED ( 178900 45600 ) N ;
    - u_link_banks.u_link_bank6.u_macro fakeram7_2048x39 + FIXED ( 199230 45600 ) FN ;
    - u_link_banks.u_link_bank7.u_macro fakeram7_2048x39 + FIXED ( 231560 45600 ) N ;
    - u_stage.u_stage_ram0.u_macro fakeram7_256x256 + FIXED ( 0 128208 ) FN ;
    - u_stage.u_stage_ram1.u_macro fakeram7_256x256 + FIXED ( 0 42240 ) FN ;
    - u_logic.u_area0 fakeregfile_128x64 + FIXED ( 2000 2160 ) N ;
    - u_logic.u_area1 fakeregfile_128x64 + FIXED ( 12000 2160 ) N ;
    - u_logic.u_area2 fakeregfile_128x64 + FIXED ( 22000 2160 ) N ;
    - u_logic.u_area3 fakeregfile_128x64 + FIXED ( 32000 2160 ) N ;
    - u_logic.u_area4 fakeregfile_128x64 + FIXED ( 42000 2160 ) N ;
    - u_logic.u_area5 fakeregfile_128x64 + FIXED ( 52000 2160 ) N ;
    - u_logic.u_area6 fakeregfile_128x64 + FIXED ( 62000 2160 ) N ;
    - u_logic.u_area7 fakeregfile_128x64 + FIXED ( 72000 2160 ) N ;
    - u_logic.u_area8 fakeregfile_128x64 + FIXED ( 82000 2160 ) N ;
    - u_logic.u_area9 fakeregfile_128x64 + FIXED ( 92000 2160 ) N ;
    - u_logic.u_area10 fakeregfile_128x64 + FIXED ( 102000 2160 ) N ;
    - u_logic.u_area11 fakeregfile_128x64 + FIXED ( 112000 2160 ) N ;
    - u_logic.u_area12 fakeregfile_128x64 + FIXED ( 122000 2160 ) N ;
    - u_logic.u_area13 fakeregfile_128x64 + FIXED ( 132000 2160 ) N ;
    - u_logic.u_area14 fakeregfile_128x64 + FIXED ( 142000 2160 ) N ;
    - u_logic.u_area15 fakeregfile_128x64 + FIXED ( 152000 2160 ) N ;
    - u_logic.u_area16 fakeregfile_128x64 + FIXED ( 162000 2160 ) N ;
    - u_logic.u_area17 fakeregfile_128x64 + FIXED ( 172000 2160 ) N ;
    - u_logic.u_area18 fakeregfile_128x64 + FIXED ( 182000 2160 ) N ;
    - u_logic.u_area19 fakeregfile_128x64 + FIXED ( 192000 2160 ) N ;
    - u_logic.u_rest0 fakeregfile_32x46 + FIXED ( 2000 24300 ) N ;
    - u_logic.u_rest1 fakeregfile_32x46 + FIXED ( 12000 24300 ) N ;
    - u_logic.u_rest2 fakeregfile_32x46 + FIXED ( 22000 24300 ) N ;
    - u_logic.u_flop0 DFFHQNV4Xx3_ASAP7_75t_R + PLACED ( 40000 24300 ) N ;
    - u_logic.u_flop1 DFFHQNV4Xx3_ASAP7_75t_R + PLACED ( 42000 24300 ) N ;
    - u_logic.u_flop2 DFFHQNV4Xx3_ASAP7_75t_R + PLACED ( 44000 24300 ) N ;
END COMPONENTS
PINS 24 ;
    - axi_awvalid + NET axi_awvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 4236 200 ) N ;
    - axi_awready + NET axi_awready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 4764 200 ) N ;
    - axi_wdata[255] + NET axi_wdata[255] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 185004 200 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 182988 200 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 188988 200 ) N ;
    - axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -200 ) ( 12 200 ) + FIXED ( 196188 200 ) N ;
    - axi_arready + NET axi_arready + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 196620 200 ) N ;
    - axi_rdata[255] + NET axi_rdata[255] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 326796 200 ) N ;
    - dec_clk + NET dec_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 50028 200 ) N ;
    - dec_rst_n + NET dec_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 4716 ) N ;
    - vdec_data[63] + NET vdec_data[63] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 200 45036 ) N ;
    - disp_req_valid + NET disp_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 330820 106284 ) N ;
    - disp_req_ready + NET disp_req_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 330820 106812 ) N ;
    - disp_req_tag[7] + NET disp_req_tag[7] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 330820 130020 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 20028 212020 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 65292 212020 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 277932 212020 ) N ;
    - disp_rsp_valid + NET disp_rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 330820 10020 ) N ;
    - disp_rsp_data[0] + NET disp_rsp_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 330820 10212 ) N ;
    - disp_rsp_data[1] + NET disp_rsp_data[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 330820 10404 ) N ;
    - disp_rsp_data[2] + NET disp_rsp_data[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 330820 10596 ) N ;
    - disp_rsp_data[3] + NET disp_rsp_data[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 330820 10788 ) N ;
    - disp_rsp_data[4] + NET disp_rsp_data[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -200 -12 ) ( 200 12 ) + FIXED ( 330820 10980 ) N ;
    - spare_in + NET spare_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -200 ) ( 12 200 ) + FIXED ( 100020 200 ) N ;
END PINS
END DESIGN
