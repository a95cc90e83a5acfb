// ============================================================================
// d1_lockstep_tb.sv  D1 against D0, cycle by cycle at every port
// ============================================================================

`timescale 1ns / 1ps

module d1_lockstep_tb;

  import ctw_ref_pkg::*;
  import ctw_tb_pkg::*;
  import ctw_scoreboard_pkg::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  localparam real DEC_PERIOD_NS = 1.25;
  localparam int  RESET_CYCLES  = 16;

  logic core_clk   = 1'b0;
  logic dec_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic dec_rst_n  = 1'b0;
  real  reset_ns;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;
    reset_ns = RESET_CYCLES * (core_period_ns > DEC_PERIOD_NS ? core_period_ns : DEC_PERIOD_NS);
    forever #(core_period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.3;
    forever #(DEC_PERIOD_NS / 2.0) dec_clk = ~dec_clk;
  end

  // Counted on the falling edge, so every rising-edge process reads one value
  always @(negedge core_clk) core_cycle++;
  always @(negedge dec_clk) dec_cycle++;

  // ==========================================================================
  // Both designs
  // ==========================================================================

  logic         vdec_valid;
  logic         vdec_ready;
  logic         vdec_config;
  logic [63:0]  vdec_data;

  logic         axi_awvalid;
  logic         axi_awready;
  logic         axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [255:0] axi_wdata;
  logic [31:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_bvalid;
  logic         axi_bready;
  logic         axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [4:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic         axi_rvalid;
  logic         axi_rready;
  logic [4:0]   axi_rid;
  logic [255:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;

  logic         disp_req_valid;
  logic         disp_req_ready;
  logic [15:0]  disp_req_tile;
  logic [2:0]   disp_req_segment;
  logic [7:0]   disp_req_tag;
  logic         disp_rsp_valid;
  logic [255:0] disp_rsp_data;
  logic [7:0]   disp_rsp_tag;
  logic         disp_rsp_last;
  logic         disp_rsp_final;
  logic [13:0]  disp_rsp_head;
  logic [2:0]   disp_rsp_status;
  logic         disp_rsp_credit;

  logic [15:0]  scan_out;

  d1_lockstep_pair dut (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .dec_clk          (dec_clk),
    .dec_rst_n        (dec_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'h0),
    .scan_out         (scan_out),
    .vdec_valid       (vdec_valid),
    .vdec_ready       (vdec_ready),
    .vdec_config      (vdec_config),
    .vdec_data        (vdec_data),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .disp_req_valid   (disp_req_valid),
    .disp_req_ready   (disp_req_ready),
    .disp_req_tile    (disp_req_tile),
    .disp_req_segment (disp_req_segment),
    .disp_req_tag     (disp_req_tag),
    .disp_rsp_valid   (disp_rsp_valid),
    .disp_rsp_data    (disp_rsp_data),
    .disp_rsp_tag     (disp_rsp_tag),
    .disp_rsp_last    (disp_rsp_last),
    .disp_rsp_final   (disp_rsp_final),
    .disp_rsp_head    (disp_rsp_head),
    .disp_rsp_status  (disp_rsp_status),
    .disp_rsp_credit  (disp_rsp_credit)
  );

  // ==========================================================================
  // Traffic sources
  // ==========================================================================

  // The locked bench's memory and compositor drive the ports in the locked
  // traffic, and the random ones otherwise. The other pair is held in reset.
  // The decoder driver serves both.
  bit   random_traffic;
  logic locked_rst_n;
  logic random_rst_n;

  assign locked_rst_n = core_rst_n && !random_traffic;
  assign random_rst_n = core_rst_n && random_traffic;

  ctw_decoder_driver decoder (
    .clk         (dec_clk),
    .rst_n       (dec_rst_n),
    .valid       (vdec_valid),
    .ready       (vdec_ready),
    .config_flag (vdec_config),
    .data        (vdec_data)
  );

  logic         locked_awready;
  logic         locked_wready;
  logic         locked_bvalid;
  logic         locked_bid;
  logic [1:0]   locked_bresp;
  logic         locked_arready;
  logic         locked_rvalid;
  logic [4:0]   locked_rid;
  logic [255:0] locked_rdata;
  logic [1:0]   locked_rresp;
  logic         locked_rlast;
  logic         locked_req_valid;
  logic [15:0]  locked_req_tile;
  logic [2:0]   locked_req_segment;
  logic [7:0]   locked_req_tag;
  logic         locked_rsp_credit;

  ctw_axi_memory memory (
    .clk     (core_clk),
    .rst_n   (locked_rst_n),
    .awvalid (axi_awvalid),
    .awready (locked_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .wvalid  (axi_wvalid),
    .wready  (locked_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (locked_bvalid),
    .bready  (axi_bready),
    .bid     (locked_bid),
    .bresp   (locked_bresp),
    .arvalid (axi_arvalid),
    .arready (locked_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .rvalid  (locked_rvalid),
    .rready  (axi_rready),
    .rid     (locked_rid),
    .rdata   (locked_rdata),
    .rresp   (locked_rresp),
    .rlast   (locked_rlast)
  );

  ctw_compositor compositor (
    .clk         (core_clk),
    .rst_n       (locked_rst_n),
    .req_valid   (locked_req_valid),
    .req_ready   (disp_req_ready),
    .req_tile    (locked_req_tile),
    .req_segment (locked_req_segment),
    .req_tag     (locked_req_tag),
    .rsp_valid   (disp_rsp_valid),
    .rsp_data    (disp_rsp_data),
    .rsp_tag     (disp_rsp_tag),
    .rsp_last    (disp_rsp_last),
    .rsp_final   (disp_rsp_final),
    .rsp_head    (disp_rsp_head),
    .rsp_status  (disp_rsp_status),
    .rsp_credit  (locked_rsp_credit)
  );

  logic         random_awready;
  logic         random_wready;
  logic         random_bvalid;
  logic         random_bid;
  logic [1:0]   random_bresp;
  logic         random_arready;
  logic         random_rvalid;
  logic [4:0]   random_rid;
  logic [255:0] random_rdata;
  logic [1:0]   random_rresp;
  logic         random_rlast;
  logic         random_req_valid;
  logic [15:0]  random_req_tile;
  logic [2:0]   random_req_segment;
  logic [7:0]   random_req_tag;
  logic         random_rsp_credit;

  d1_lockstep_memory random_memory (
    .clk     (core_clk),
    .rst_n   (random_rst_n),
    .awvalid (axi_awvalid),
    .awready (random_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .wvalid  (axi_wvalid),
    .wready  (random_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (random_bvalid),
    .bready  (axi_bready),
    .bid     (random_bid),
    .bresp   (random_bresp),
    .arvalid (axi_arvalid),
    .arready (random_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .rvalid  (random_rvalid),
    .rready  (axi_rready),
    .rid     (random_rid),
    .rdata   (random_rdata),
    .rresp   (random_rresp),
    .rlast   (random_rlast)
  );

  d0_lockstep_requester requester (
    .clk         (core_clk),
    .rst_n       (random_rst_n),
    .req_valid   (random_req_valid),
    .req_ready   (disp_req_ready),
    .req_tile    (random_req_tile),
    .req_segment (random_req_segment),
    .req_tag     (random_req_tag),
    .rsp_valid   (disp_rsp_valid),
    .rsp_last    (disp_rsp_last),
    .rsp_status  (disp_rsp_status),
    .rsp_credit  (random_rsp_credit)
  );

  assign axi_awready      = random_traffic ? random_awready     : locked_awready;
  assign axi_wready       = random_traffic ? random_wready      : locked_wready;
  assign axi_bvalid       = random_traffic ? random_bvalid      : locked_bvalid;
  assign axi_bid          = random_traffic ? random_bid         : locked_bid;
  assign axi_bresp        = random_traffic ? random_bresp       : locked_bresp;
  assign axi_arready      = random_traffic ? random_arready     : locked_arready;
  assign axi_rvalid       = random_traffic ? random_rvalid      : locked_rvalid;
  assign axi_rid          = random_traffic ? random_rid         : locked_rid;
  assign axi_rdata        = random_traffic ? random_rdata       : locked_rdata;
  assign axi_rresp        = random_traffic ? random_rresp       : locked_rresp;
  assign axi_rlast        = random_traffic ? random_rlast       : locked_rlast;
  assign disp_req_valid   = random_traffic ? random_req_valid   : locked_req_valid;
  assign disp_req_tile    = random_traffic ? random_req_tile    : locked_req_tile;
  assign disp_req_segment = random_traffic ? random_req_segment : locked_req_segment;
  assign disp_req_tag     = random_traffic ? random_req_tag     : locked_req_tag;
  assign disp_rsp_credit  = random_traffic ? random_rsp_credit  : locked_rsp_credit;

  // ==========================================================================
  // Resets
  // ==========================================================================

  int resets_applied;

  task automatic assert_core_reset();
    core_rst_n = 1'b0;
    if (!random_traffic) core_reset();
  endtask

  task automatic assert_dec_reset();
    dec_rst_n = 1'b0;
    decoder_queue.delete();
  endtask

  // The decoder finishes the tile it is in, so its quad counter stays aligned
  function automatic void keep_current_tile();
    for (int i = 0; i < decoder_queue.size(); i++) begin
      if (decoder_queue[i].tile_first) begin
        while (decoder_queue.size() > i) void'(decoder_queue.pop_back());
        break;
      end
    end
  endfunction

  // Packets left in the queue would reach the block before its new
  // configuration. Quads alone set the decoder's tile count.
  function automatic void drop_packets();
    for (int i = decoder_queue.size() - 1; i >= 0; i--) begin
      if (decoder_queue[i].config_flag) decoder_queue.delete(i);
    end
  endfunction

  // ==========================================================================
  // Locked traffic helpers
  // ==========================================================================

  bit [15:0] next_tile_id;

  function automatic decoder_word_t packet_word(bit [3:0] opcode, bit [59:0] operand);
    decoder_word_t word;
    word             = '0;
    word.config_flag = 1'b1;
    word.data        = {opcode, operand};
    return word;
  endfunction

  task automatic send_packet(bit [3:0] opcode, bit [59:0] operand);
    decoder_queue.push_back(packet_word(opcode, operand));
  endtask

  task automatic send_next_tile(bit [15:0] tile);
    send_packet(OP_NEXT_TILE, 60'(tile));
    next_tile_id = tile;
  endtask

  task automatic configure_block(bit [15:0] first_tile);
    pool_base      = 8'(8'h10 + random_below(8'h60));
    header_base    = 13'(13'h1000 + random_below(13'h800));
    report_address = {4'hF, 23'(random_below(1 << 23)), 5'h0};
    dram_clear_range({header_base, 19'h0}, 1 << 19);
    send_packet(OP_POOL_BASE, 60'(pool_base));
    send_packet(OP_HEADER_BASE, 60'(header_base));
    send_next_tile(first_tile);
    send_packet(OP_REPORT_ADDR, 60'(report_address[31:5]));
  endtask

  task automatic send_tile(int noise_bits, output tile_version version);
    tile_data      data;
    decoder_word_t word;
    data = new();
    make_tile(data, random_word(), noise_bits);
    version = add_tile(data, next_tile_id, 0);
    next_tile_id += 16'd1;
    for (int n = 0; n < TILE_QUADS; n++) begin
      word            = '0;
      word.data       = data.quads[n];
      word.tile_first = n == 0;
      word.tile_last  = n == TILE_QUADS - 1;
      decoder_queue.push_back(word);
    end
  endtask

  task automatic send_tiles(int count, int noise_bits);
    tile_version version;
    repeat (count) send_tile(noise_bits < 0 ? random_below(11) : noise_bits, version);
  endtask

  task automatic read_segment(bit [15:0] tile, int segment, output read_request request);
    request         = new();
    request.tile    = tile;
    request.segment = segment;
    request_queue.push_back(request);
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_decoder(int limit_cycles = 200000);
    int waited;
    waited = 0;
    while (decoder_queue.size() > 0 || vdec_valid) begin
      @(posedge dec_clk);
      if (++waited > limit_cycles) begin
        fail("decoder port stalled");
        return;
      end
    end
  endtask

  task automatic wait_words(longint count, int limit_cycles = 200000);
    int waited;
    waited = 0;
    while (decoder_words_accepted < count) begin
      @(posedge dec_clk);
      if (++waited > limit_cycles) begin
        fail("decoder words not accepted");
        return;
      end
    end
  endtask

  task automatic wait_reads(int limit_cycles = 50000);
    int waited;
    waited = 0;
    while (request_queue.size() > 0 || outstanding.size() > 0 || disp_req_valid) begin
      @(posedge core_clk);
      if (++waited > limit_cycles) begin
        fail($sformatf("%0d requests never answered", request_queue.size() + outstanding.size()));
        return;
      end
    end
  endtask

  task automatic report_and_wait(int limit_cycles = 100000);
    int count;
    int waited;
    count = reports_seen + 1;
    send_packet(OP_REPORT, '0);
    add_report_expectation();
    waited = 0;
    while (reports_seen < count) begin
      @(posedge core_clk);
      if (++waited > limit_cycles) begin
        fail($sformatf("status report %0d never written", count));
        return;
      end
    end
  endtask

  task automatic read_back_all();
    read_request request;
    foreach (versions[tile]) begin
      tile_version version;
      version = versions[tile][$];
      if (version.dropped) continue;
      for (int k = 0; k < version.segment_count; k++) read_segment(16'(tile), k, request);
    end
    wait_reads();
  endtask

  // ==========================================================================
  // Locked traffic
  // ==========================================================================

  // The workload's tile writing and reads, a link parity error, a tile
  // rewritten under its reads, then a core reset and a decoder reset in
  // mid-traffic
  task automatic locked_traffic();
    int          noise [10] = '{10, 6, 9, 3, 10, 8, 0, 10, 7, 10};
    tile_version stored [$];
    tile_version version;
    read_request request;
    bit [38:0]   entry;
    longint      start;
    int          waited;

    // Power-up and configuration
    read_latency_ns = 480;
    assert_core_reset();
    assert_dec_reset();
    #(reset_ns);
    dec_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    configure_block(16'(random_below(4096)));
    wait_decoder();
    wait_core(2400);

    // Tiles of one frame, a quad offered every cycle
    foreach (noise[i]) begin
      send_tile(noise[i], version);
      stored.push_back(version);
    end
    wait_decoder();
    report_and_wait();

    // Headers, then sustained reads with 16 contexts busy
    foreach (stored[i]) read_segment(stored[i].tile, 0, request);
    wait_reads();
    for (int i = 0; i < 16 * 12; i++) begin
      version = stored[random_below(stored.size())];
      read_segment(version.tile, random_below(version.segment_count), request);
    end
    wait_reads();

    // Eighth segment on a head-cache hit
    version = null;
    foreach (stored[i]) if (stored[i].segment_count == 8 && version == null) version = stored[i];
    if (version == null) fail("no stored tile of 8 segments");
    else begin
      read_segment(version.tile, 7, request);
      wait_reads();
    end
    report_and_wait();

    // A link entry that fails parity, shown by the next report
    version = stored[0];
    entry           = link_entry(version.segments[1], 1'b0);
    link_flip_row   = version.segments[0][13:3];
    link_flip_match = entry[15:0];
    link_flip_mask  = 39'h1;
    link_flip_count = 0;
    link_flip_armed = 1;
    read_segment(version.tile, 3, request);
    request.required_status = STATUS_PARITY;
    wait_reads();
    link_flip_armed = 0;
    if (link_flip_count == 0) fail("link fault never injected");
    report_and_wait();
    if (!last_report_word[63]) fail("parity error missing from the report");

    // A tile rewritten while its later segments are read
    version = stored[0];
    send_next_tile(version.tile);
    send_tile(10, version);
    while (version.bursts_seen == 0) @(posedge core_clk);
    repeat (8) begin
      for (int k = 3; k < 8; k++) begin
        read_segment(version.tile, k, request);
        read_segment(version.tile, k, request);
      end
      wait_core(150);
    end
    wait_reads();
    report_and_wait();
    read_back_all();

    // Core reset in a write burst with reads outstanding
    b_latency_cycles = 150;
    send_next_tile(next_tile_id);
    send_tiles(2, 10);
    wait_words(decoder_words_accepted + 1300);
    waited = 0;
    while (!(memory.w_data.size() > 4 && memory.w_data.size() < 28 && memory.read_list.size() > 0) &&
           waited < 4000) begin
      if (request_queue.size() < 2) begin
        version = random_stored();
        read_segment(version.tile, random_below(version.segment_count), request);
      end
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 4000) fail("traffic for the core reset never lined up");
    note($sformatf("core reset with %0d W beats of a burst and %0d reads outstanding", memory.w_data.size(),
                   memory.read_list.size()));
    #0.2;
    assert_core_reset();
    keep_current_tile();
    #(reset_ns);
    core_rst_n = 1'b1;
    resets_applied++;
    wait_core(2100);
    wait_decoder();
    configure_block(16'(random_below(60000)));
    report_and_wait();
    send_tiles(3, -1);
    report_and_wait();
    read_back_all();

    // Decoder reset 500 quads into a tile, then a tile stored after NEXT_TILE
    start = decoder_words_accepted;
    send_tiles(1, 10);
    abandon_pending();
    wait_words(start + 500);
    #0.1;
    assert_dec_reset();
    #(reset_ns);
    dec_rst_n = 1'b1;
    resets_applied++;
    send_next_tile(16'(random_below(60000)));
    send_tiles(2, -1);
    report_and_wait();
    read_back_all();

    wait_decoder();
    wait_reads();
    wait_core(200);
    if (expected.size() > 0 && !expected[0].optional)
      fail($sformatf("%0d tiles sent but never stored", expected.size()));
    if (responses_done == 0 || reports_seen < 6)
      fail($sformatf("only %0d responses and %0d reports", responses_done, reports_seen));
    note($sformatf("%0d tiles stored, %0d responses checked, %0d reports", tiles_completed, responses_done,
                   reports_seen));
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================

  bit [7:0]  random_pool_base;
  bit [12:0] random_header_base;
  bit        configure_pending;
  bit        dec_restarted;
  bit [15:0] random_next_tile;

  // Pool, header table and report address never overlap. The bases stay
  // the same for the whole run, so that any base packet that a reset lets
  // through sets the values of the others.
  function automatic bit [26:0] random_report_beat();
    bit [26:0] beat;
    do beat = 27'(random_word());
    while (beat[26:19] == random_pool_base || beat[26:14] == random_header_base);
    return beat;
  endfunction

  task automatic push_configuration();
    requester.tile_base = 16'(random_word());
    requester.sent_tiles.delete();
    random_next_tile = requester.window_tile();
    send_packet(OP_POOL_BASE, 60'(random_pool_base));
    send_packet(OP_HEADER_BASE, 60'(random_header_base));
    send_packet(OP_NEXT_TILE, 60'(random_next_tile));
    send_packet(OP_REPORT_ADDR, 60'(random_report_beat()));
  endtask

  // Reports, rewrites of tiles in the window, a new report address, unknown
  // opcodes and bases sent again
  function automatic decoder_word_t random_packet();
    int pick;
    pick = random_below(100);
    if (pick < 40) return packet_word(OP_REPORT, '0);
    if (pick < 80) begin
      random_next_tile = requester.window_tile();
      return packet_word(OP_NEXT_TILE, 60'(random_next_tile));
    end
    if (pick < 86) return packet_word(OP_REPORT_ADDR, 60'(random_report_beat()));
    if (pick < 94) return packet_word(chance(50) ? 4'd0 : 4'(6 + random_below(10)), 60'(random_word()));
    if (pick < 97) return packet_word(OP_POOL_BASE, 60'(random_pool_base));
    return packet_word(OP_HEADER_BASE, 60'(random_header_base));
  endfunction

  // A base sent again or an unknown opcode is dropped outside a tile too
  function automatic decoder_word_t drop_packet();
    int pick;
    pick = random_below(3);
    if (pick == 0) return packet_word(OP_POOL_BASE, 60'(random_pool_base));
    if (pick == 1) return packet_word(OP_HEADER_BASE, 60'(random_header_base));
    return packet_word(chance(50) ? 4'd0 : 4'(6 + random_below(10)), 60'(random_word()));
  endfunction

  // Two REPORTs with drops around them. The second waits at the FIFO head
  // for the first one's B, which the memory holds and releases on a plan,
  // and the drops behind each REPORT are taken in the cycles after its
  // capture. A NEXT_TILE in front waits for the block to drain, so that a
  // single drop behind it is taken in the cycle before the first capture.
  int extra_drops;

  task automatic push_report_group();
    if (chance(50)) begin
      random_next_tile = requester.window_tile();
      decoder_queue.push_back(packet_word(OP_NEXT_TILE, 60'(random_next_tile)));
      decoder_queue.push_back(drop_packet());
    end
    repeat (random_below(4) + extra_drops) decoder_queue.push_back(drop_packet());
    decoder_queue.push_back(packet_word(OP_REPORT, '0));
    repeat (random_below(4)) decoder_queue.push_back(drop_packet());
    decoder_queue.push_back(packet_word(OP_REPORT, '0));
    repeat (random_below(4)) decoder_queue.push_back(drop_packet());
  endtask

  // A packet inside a tile is dropped, and leaves the tile's ID alone
  task automatic push_random_tile(int noise_bits);
    tile_data      data;
    decoder_word_t word;
    int            packet_at;
    bit [15:0]     tile;
    data = new();
    make_tile(data, random_word(), noise_bits);
    packet_at = chance(5) ? random_below(TILE_QUADS - 1) : -1;
    tile      = random_next_tile;
    for (int n = 0; n < TILE_QUADS; n++) begin
      word            = '0;
      word.data       = data.quads[n];
      word.tile_first = n == 0;
      word.tile_last  = n == TILE_QUADS - 1;
      decoder_queue.push_back(word);
      if (n == packet_at) decoder_queue.push_back(random_packet());
    end
    requester.sent_tiles.push_back(tile);
    random_next_tile = tile + 16'd1;
  endtask

  int report_group_pct;
  bit capture_traffic;

  // A tile at a window ID, so that its install leaves a dirty header line
  // in the window's set, then a report group
  task automatic push_capture_item();
    random_next_tile = requester.window_tile();
    send_packet(OP_NEXT_TILE, 60'(random_next_tile));
    push_random_tile(chance(50) ? 10 : random_below(11));
    push_report_group();
  endtask

  task automatic push_random_item();
    if (chance(report_group_pct)) push_report_group();
    else if (chance(35)) decoder_queue.push_back(random_packet());
    else push_random_tile(chance(50) ? 10 : random_below(11));
  endtask

  // Words are queued only while both resets are released. A decoder reset
  // empties the queue, so the next quad starts a tile.
  task automatic decoder_source();
    forever begin
      @(posedge dec_clk);
      if (!core_rst_n || !dec_rst_n) continue;
      if (configure_pending) begin
        push_configuration();
        configure_pending = 0;
        dec_restarted     = 0;
      end
      if (dec_restarted) begin
        if (chance(70)) begin
          random_next_tile = requester.window_tile();
          send_packet(OP_NEXT_TILE, 60'(random_next_tile));
        end
        dec_restarted = 0;
      end
      if (decoder_queue.size() < 64) begin
        if (capture_traffic) push_capture_item();
        else push_random_item();
      end
    end
  endtask

  // The port's settings and the DRAM areas for this seed
  task automatic draw_settings();
    random_pool_base = 8'(random_word());
    do random_header_base = 13'(random_word());
    while (random_header_base[12:5] == random_pool_base);
    random_memory.aw_stall_pct     = random_below(40);
    random_memory.w_stall_pct      = random_below(40);
    random_memory.ar_stall_pct     = random_below(40);
    random_memory.r_gap_pct        = random_below(40);
    random_memory.b_gap_pct        = random_below(40);
    random_memory.read_latency_min = 2 + random_below(40);
    random_memory.read_latency_max = random_memory.read_latency_min + random_below(600);
    random_memory.b_latency_max    = random_below(300);
    random_memory.b_error_per_mille = random_below(60);
    random_memory.r_error_per_mille = random_below(6);
    random_memory.report_b_latency_min = 40 + random_below(100);
    random_memory.report_b_latency_max = random_memory.report_b_latency_min + random_below(400);
    report_group_pct               = 10 + random_below(20);
    random_memory.interleave       = chance(50);
    requester.tile_stride          = chance(50) ? 1 : 512;
    requester.request_gap_pct      = random_below(90);
    requester.credit_stall_pct     = random_below(80);
    dec_gap_pct                    = random_below(30);
    note($sformatf("AXI stalls AW %0d%% W %0d%% AR %0d%%, R gaps %0d%%, B gaps %0d%%, read latency %0d to %0d, B latency up to %0d",
                   random_memory.aw_stall_pct, random_memory.w_stall_pct, random_memory.ar_stall_pct,
                   random_memory.r_gap_pct, random_memory.b_gap_pct, random_memory.read_latency_min,
                   random_memory.read_latency_max, random_memory.b_latency_max));
    note($sformatf("request gaps %0d%%, credit stalls %0d%%, decoder gaps %0d%%, interleave %0d, tile stride %0d",
                   requester.request_gap_pct, requester.credit_stall_pct, dec_gap_pct, random_memory.interleave,
                   requester.tile_stride));
    note($sformatf("errors B %0d and R %0d per mille, report B latency %0d to %0d, report groups %0d%%",
                   random_memory.b_error_per_mille, random_memory.r_error_per_mille,
                   random_memory.report_b_latency_min, random_memory.report_b_latency_max, report_group_pct));
  endtask

  // Traffic after the last reset: segment bursts, R beats, responses and
  // decoder words of the given number of tiles, and a status report or a
  // write-back when asked for
  task automatic wait_traffic(string after, int tiles, bit need_report, int limit_cycles = 60000);
    longint words_before;
    int     waited;

    random_memory.clear_counts();
    requester.clear_counts();
    words_before = decoder_words_accepted;
    waited       = 0;
    while (!(random_memory.segment_bursts >= 4 * tiles && random_memory.r_beats >= 128 * tiles &&
             requester.responses_ended >= 4 * tiles && decoder_words_accepted - words_before >= tiles * TILE_QUADS &&
             (random_memory.other_bursts >= 1 || !need_report))) begin
      @(posedge core_clk);
      if (++waited > limit_cycles) begin
        fail($sformatf("traffic never resumed after %s: %0d segment bursts, %0d other bursts, %0d R beats, %0d responses, %0d words",
                       after, random_memory.segment_bursts, random_memory.other_bursts, random_memory.r_beats,
                       requester.responses_ended, decoder_words_accepted - words_before));
        return;
      end
    end
    note($sformatf("traffic after %s: %0d segment bursts, %0d header fills, %0d R beats, %0d responses of %0d beats in %0d cycles",
                   after, random_memory.segment_bursts, random_memory.fill_bursts, random_memory.r_beats,
                   requester.responses_ended, requester.response_beats, waited));
  endtask

  // Both clocks keep running through a reset of its minimum length
  task automatic pulse_reset(string kind);
    note($sformatf("%s reset with %0d W beats of a burst, %0d reads outstanding, %0d words queued", kind,
                   random_memory.beats.size(), random_memory.reads.size(), decoder_queue.size()));
    if (kind != "dec") begin
      assert_core_reset();
      keep_current_tile();
      drop_packets();
    end
    if (kind != "core") assert_dec_reset();
    #(reset_ns);
    if (kind != "core") begin
      dec_rst_n     = 1'b1;
      dec_restarted = 1;
    end
    if (kind != "dec") begin
      core_rst_n        = 1'b1;
      configure_pending = 1;
    end
    resets_applied++;
  endtask

  // A reset lands while a burst is written, reads are outstanding and the
  // decoder is inside a tile.
  task automatic reset_when_busy(string kind);
    int waited;
    wait_core(random_below(3000));
    waited = 0;
    while (!(random_memory.beats.size() > 0 && random_memory.reads.size() > 0 && vdec_valid) && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 20000) fail("traffic for the reset never lined up");
    #(real'(random_below(1250)) / 1000.0);
    pulse_reset(kind);
    wait_traffic({kind, " reset"}, 3, 1);
  endtask

  task automatic power_up();
    draw_settings();
    configure_pending = 1;
    fork
      decoder_source();
    join_none
    #(reset_ns);
    dec_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    wait_traffic("power-up", 3, 1);
  endtask

  // Each reset alone and both together, twice in random order
  task automatic random_traffic_run();
    string kinds [6] = '{"core", "dec", "both", "core", "dec", "both"};

    for (int i = 5; i > 0; i--) begin
      int    j;
      string kind;
      j        = random_below(i + 1);
      kind     = kinds[i];
      kinds[i] = kinds[j];
      kinds[j] = kind;
    end
    power_up();
    foreach (kinds[i]) reset_when_busy(kinds[i]);
    wait_core(2000);
  endtask

  // Resets stepped one core_clk cycle at a time from a decoder word's
  // handshake, across its crossing into the core side
  task automatic reset_sweep();
    string kinds [3] = '{"core", "dec", "both"};
    real   offset_ns;

    power_up();
    for (int step = 0; step < 24; step++) begin
      @(posedge dec_clk iff vdec_valid === 1'b1 && vdec_ready === 1'b1);
      offset_ns = 0.05 + real'(step / 3) * core_period_ns + real'(random_below(900)) / 1000.0;
      #(offset_ns);
      pulse_reset(kinds[step % 3]);
      wait_traffic($sformatf("%s reset %.3f ns after a handshake", kinds[step % 3], offset_ns), 1, 0);
    end
    wait_core(2000);
  endtask

  // ==========================================================================
  // Capture phase
  // ==========================================================================

  // Every tile is followed by a report group. Walks in the window's one
  // set evict the dirty header lines that installs leave, and the memory
  // holds each report B until such a write-back queues behind it. A core
  // reset alone between rounds brings D0's counts back below saturation.
  localparam int PHASE_ROUNDS = 4;
  localparam int ROUND_REPORTS = 40;

  task automatic capture_phase();
    int start;
    int waited;

    capture_traffic                = 1;
    requester.tile_stride          = 512;
    requester.tile_span            = 8;
    requester.request_gap_pct      = requester.request_gap_pct % 30;
    requester.credit_stall_pct     = requester.credit_stall_pct % 40;
    random_memory.writeback_wait   = 1500;
    for (int round = 0; round < PHASE_ROUNDS; round++) begin
      if (round > 0) reset_when_busy("core");
      start  = dut.report_beats;
      waited = 0;
      while (dut.report_beats - start < ROUND_REPORTS) begin
        @(posedge core_clk);
        if (++waited > ROUND_REPORTS * 5000) begin
          fail($sformatf("only %0d report beats in round %0d of the capture phase", dut.report_beats - start, round));
          break;
        end
      end
      note($sformatf("capture round %0d: %0d report beats in %0d cycles", round, dut.report_beats - start, waited));
    end
    note($sformatf("capture phase: %0d report B releases planned, %0d with a B after, %0d write-backs",
                   random_memory.probes, random_memory.follow_bs, random_memory.writebacks));
  endtask

  // Far more errors and drops, and no core reset, until both of D0's counts
  // saturate and D1's fields can only be checked against their bounds
  localparam int SATURATION_REPORTS = 60;

  task automatic saturation_round();
    int start;
    int waited;

    random_memory.b_error_per_mille = 300;
    random_memory.r_error_per_mille = 30;
    extra_drops = 12;
    start  = dut.report_beats;
    waited = 0;
    while (dut.report_beats - start < SATURATION_REPORTS) begin
      @(posedge core_clk);
      if (++waited > SATURATION_REPORTS * 5000) begin
        fail($sformatf("only %0d report beats in the saturation round", dut.report_beats - start));
        break;
      end
    end
    note($sformatf("saturation round: %0d report beats in %0d cycles", dut.report_beats - start, waited));
    if (dut.saturated_drop_reports == 0 || dut.saturated_error_reports == 0) fail("D0's counts never saturated");
  endtask

  // The locked bench's memory and compositor are held in reset from here
  // on, and the random ones take over after both resets.
  task automatic locked_then_random();
    locked_traffic();
    note("locked traffic done, random traffic follows both resets");
    random_traffic = 1'b1;
    core_rst_n     = 1'b0;
    dec_rst_n      = 1'b0;
    decoder_queue.delete();
    resets_applied++;
    power_up();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  localparam int STOP_MISMATCHES = 200;

  string test_name;
  int    test_seed;
  string run_name;

  task automatic finish_run();
    bit passed;
    dut.print_counts();
    if (!dut.cases_hit()) fail($sformatf("a capture case was never hit: %s", dut.case_summary()));
    passed = dut.mismatches == 0 && dut.bench_errors == 0 && error_count == 0;
    $display("LOCKSTEP %s %s: %0d core_clk and %0d dec_clk cycles compared, %0d mismatches, %0d report beats (%0d exact, %0d bounds only), %s, %0d D0 unknown, %0d bench errors, %0d resets",
             passed ? "PASS" : "FAIL", run_name, dut.core_cycles, dut.dec_cycles, dut.mismatches, dut.report_beats,
             dut.exact_reports, dut.report_beats - dut.exact_reports, dut.case_summary(), dut.unknown_in_d0, error_count + dut.bench_errors,
             resets_applied);
    if (!passed) $error("lockstep run %s failed", run_name);
    $finish;
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", test_seed)) test_seed = 1;
    random_traffic = test_name != "locked_traffic";
    run_name       = random_traffic ? $sformatf("%s seed %0d", test_name, test_seed) : test_name;
    seed_random(test_seed);
  end

  // A run whose designs have gone apart stops early
  initial begin
    wait (dut.mismatches >= STOP_MISMATCHES);
    note($sformatf("stopped after %0d mismatches", dut.mismatches));
    finish_run();
  end

  initial begin
    #(6_000_000.0);
    fail("watchdog: still running after 6 ms");
    finish_run();
  end

  initial begin
    #0.1;
    note($sformatf("test %s, seed %0d, core_clk %.3f ns, resets %.1f ns", test_name, test_seed, core_period_ns,
                   reset_ns));
    case (test_name)
      "locked_traffic": locked_then_random();
      "random":         random_traffic_run();
      "saturation":     random_traffic_run();
      "reset_sweep":    reset_sweep();
      default: begin
        fail($sformatf("unknown test '%s'", test_name));
        finish_run();
      end
    endcase
    capture_phase();
    if (test_name == "saturation") saturation_round();
    finish_run();
  end

endmodule
