// ============================================================================
// c0_free_list_tb.sv  Free-list order after a core reset
// ============================================================================

`timescale 1ns / 1ps

module c0_free_list_tb;

  import ctw_ref_pkg::*;
  import ctw_tb_pkg::*;
  import ctw_scoreboard_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real DEC_PERIOD_NS      = 1.25;
  localparam int  RESET_MIN_CYCLES   = 16;
  localparam int  FREE_SETTLE_CYCLES = 500;
  localparam int  CACHE_IDS          = 2048;
  localparam int  LIST_MARGIN        = 64;
  localparam int  LARGE_NOISE        = 10;
  localparam int  BATCH_TILES        = 24;
  localparam int  BATCH_DEC_CYCLES   = 60000;
  localparam int  RUN_BUDGET_NS      = 1_000_000;

  logic core_clk   = 1'b0;
  logic dec_clk    = 1'b0;
  logic core_rst_n = 1'b0;
  logic dec_rst_n  = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;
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
  // Design under test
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

  hoiho_ctw dut (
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
  // Models
  // ==========================================================================

  ctw_decoder_driver decoder (
    .clk         (dec_clk),
    .rst_n       (dec_rst_n),
    .valid       (vdec_valid),
    .ready       (vdec_ready),
    .config_flag (vdec_config),
    .data        (vdec_data)
  );

  ctw_axi_memory memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awvalid (axi_awvalid),
    .awready (axi_awready),
    .awid    (axi_awid),
    .awaddr  (axi_awaddr),
    .awlen   (axi_awlen),
    .wvalid  (axi_wvalid),
    .wready  (axi_wready),
    .wdata   (axi_wdata),
    .wstrb   (axi_wstrb),
    .wlast   (axi_wlast),
    .bvalid  (axi_bvalid),
    .bready  (axi_bready),
    .bid     (axi_bid),
    .bresp   (axi_bresp),
    .arvalid (axi_arvalid),
    .arready (axi_arready),
    .arid    (axi_arid),
    .araddr  (axi_araddr),
    .arlen   (axi_arlen),
    .rvalid  (axi_rvalid),
    .rready  (axi_rready),
    .rid     (axi_rid),
    .rdata   (axi_rdata),
    .rresp   (axi_rresp),
    .rlast   (axi_rlast)
  );

  ctw_compositor compositor (
    .clk         (core_clk),
    .rst_n       (core_rst_n),
    .req_valid   (disp_req_valid),
    .req_ready   (disp_req_ready),
    .req_tile    (disp_req_tile),
    .req_segment (disp_req_segment),
    .req_tag     (disp_req_tag),
    .rsp_valid   (disp_rsp_valid),
    .rsp_data    (disp_rsp_data),
    .rsp_tag     (disp_rsp_tag),
    .rsp_last    (disp_rsp_last),
    .rsp_final   (disp_rsp_final),
    .rsp_head    (disp_rsp_head),
    .rsp_status  (disp_rsp_status),
    .rsp_credit  (disp_rsp_credit)
  );

  // ==========================================================================
  // Pool accounting
  // ==========================================================================

  int live_chains [int];

  function automatic int taken_segments();
    int total;
    total = 0;
    foreach (live_chains[tile]) total += live_chains[tile];
    return total;
  endfunction

  function automatic void check_exact_free(string step, bit [63:0] word);
    int seen;
    int free;
    seen = int'(word[31:16]);
    free = POOL_SEGMENTS - taken_segments();
    if (seen != free) fail($sformatf("%s: free segments %0d, expected %0d", step, seen, free));
    else note($sformatf("%s: free segments %0d", step, seen));
  endfunction

  // With no chain freed since the core reset, the stored chains must hold
  // exactly segments 0 to n-1, because the list starts as link[s] = s + 1 and
  // the cache is filled from its head.
  function automatic void check_list_order(string step);
    bit used [POOL_SEGMENTS];
    int count;
    int highest;
    int skipped;

    used    = '{default: 1'b0};
    count   = 0;
    highest = -1;
    foreach (versions[tile]) begin
      for (int i = 0; i < versions[tile].size(); i++) begin
        tile_version version;
        version = versions[tile][i];
        for (int k = 0; k < version.bursts_seen; k++) begin
          int segment;
          segment = int'(version.segments[k]);
          if (used[segment]) fail($sformatf("%s: segment %0d stored twice", step, segment));
          used[segment] = 1'b1;
          count++;
          if (segment > highest) highest = segment;
        end
      end
    end

    skipped = -1;
    for (int segment = 0; segment < count; segment++) begin
      if (!used[segment]) begin
        skipped = segment;
        break;
      end
    end
    if (skipped >= 0)
      fail($sformatf("%s: segment %0d never allocated, %0d segments stored up to segment %0d", step, skipped,
                     count, highest));
    else
      note($sformatf("%s: segments 0 to %0d stored, in list order", step, highest));
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  string     test_name;
  int        test_seed;
  bit [15:0] next_tile_id;

  task automatic send_packet(bit [3:0] opcode, bit [59:0] operand);
    decoder_word_t word;
    word             = '0;
    word.config_flag = 1'b1;
    word.data        = {opcode, operand};
    decoder_queue.push_back(word);
  endtask

  task automatic send_next_tile(bit [15:0] tile);
    send_packet(OP_NEXT_TILE, 60'(tile));
    next_tile_id = tile;
  endtask

  // The header table is cleared first, as the integration must after a core reset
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

  // A noise of 10 bits gives a tile of 8 segments
  task automatic send_tile(int noise, output tile_version version);
    tile_data      data;
    decoder_word_t word;
    data = new();
    make_tile(data, random_word(), noise);
    version = add_tile(data, next_tile_id, 1'b0);
    live_chains[int'(next_tile_id)] = version.segment_count;
    next_tile_id += 16'd1;
    for (int n = 0; n < TILE_QUADS; n++) begin
      word            = '0;
      word.data       = data.quads[n];
      word.tile_first = n == 0;
      word.tile_last  = n == TILE_QUADS - 1;
      decoder_queue.push_back(word);
    end
  endtask

  task automatic send_tiles(int count, int noise);
    tile_version version;
    repeat (count) send_tile(noise, version);
  endtask

  // The decoder side is not reset, so it finishes the tile it is in to keep
  // its quad counter aligned
  function automatic void keep_current_tile();
    for (int i = 0; i < decoder_queue.size(); i++) begin
      if (decoder_queue[i].tile_first) begin
        while (decoder_queue.size() > i) void'(decoder_queue.pop_back());
        break;
      end
    end
  endfunction

  task automatic read_segment(bit [15:0] tile, int segment, output read_request request);
    request         = new();
    request.tile    = tile;
    request.segment = segment;
    request_queue.push_back(request);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both clocks run for the minimum number of cycles of each while low
  task automatic hold_reset(bit core, bit decoder_side);
    real low_ns;
    low_ns = RESET_MIN_CYCLES * ((DEC_PERIOD_NS > core_period_ns) ? DEC_PERIOD_NS : core_period_ns);
    if (core) begin
      core_rst_n = 1'b0;
      core_reset();
      live_chains.delete();
    end
    if (decoder_side) begin
      dec_rst_n = 1'b0;
      decoder_queue.delete();
    end else begin
      keep_current_tile();
    end
    #(low_ns);
    if (core) core_rst_n = 1'b1;
    if (decoder_side) dec_rst_n = 1'b1;
  endtask

  task automatic start_block(bit [15:0] first_tile);
    hold_reset(1'b1, 1'b1);
    configure_block(first_tile);
  endtask

  // ==========================================================================
  // Waits
  // ==========================================================================

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_decoder(int limit_cycles = 50000);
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

  task automatic report(output bit [63:0] word, input int limit_cycles = 40000);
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
        word = '0;
        return;
      end
    end
    word = last_report_word;
  endtask

  task automatic wait_reads(int limit_cycles = 60000);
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

  // Every segment of the tiles whose chains reach into the free list
  task automatic read_list_tiles();
    read_request request;
    foreach (versions[tile]) begin
      tile_version version;
      bit          from_list;
      version   = versions[tile][$];
      from_list = 1'b0;
      for (int k = 0; k < version.segment_count; k++) from_list |= int'(version.segments[k]) >= CACHE_IDS;
      if (from_list) begin
        for (int k = 0; k < version.segment_count; k++) read_segment(16'(tile), k, request);
      end
    end
    wait_reads();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // core_reset_list: allocation past the free-ID cache after a core reset
  // --------------------------------------------------------------------------
  task automatic test_core_reset_list();
    bit [15:0]   base;
    bit [63:0]   word;
    tile_version version;
    int          errors;

    base = 16'(random_below(60000));
    start_block(base);

    // Chains drawn from the list, and one returned to its head
    send_tiles(6, LARGE_NOISE);
    report(word);
    check_exact_free("first chains", word);
    send_next_tile(base);
    send_tile(LARGE_NOISE, version);
    report(word);
    wait_core(FREE_SETTLE_CYCLES);
    report(word);
    check_exact_free("rewrite freed", word);

    // Minimum core reset with the block idle
    hold_reset(1'b1, 1'b0);
    wait_decoder();
    configure_block(16'(random_below(60000)));
    report(word);
    check_exact_free("after the core reset", word);
    if (word != status_word(0, POOL_SEGMENTS, 0, 0, 0))
      fail($sformatf("after the core reset: status %016h, expected %016h", word,
                     status_word(0, POOL_SEGMENTS, 0, 0, 0)));

    // New tiles only, so that no chain is freed. The cache holds the first
    // 2,048 IDs, and the rest must come from the head of the rebuilt list.
    errors = error_count;
    while (taken_segments() < CACHE_IDS + LIST_MARGIN && error_count == errors) begin
      send_tiles(BATCH_TILES, LARGE_NOISE);
      wait_decoder(BATCH_DEC_CYCLES);
    end
    report(word);
    check_exact_free("past the cache", word);
    check_list_order("past the cache");
    read_list_tiles();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  initial begin
    #(RUN_BUDGET_NS * 1.0);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, RUN_BUDGET_NS));
    $display("BENCH FAIL");
    $error("watchdog expired");
    $finish;
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "core_reset_list";
    if (!$value$plusargs("seed=%d", test_seed)) test_seed = 1;
    seed_random(test_seed);
    #1;
    note($sformatf("test %s, seed %0d, core_clk %.3f ns", test_name, test_seed, core_period_ns));
    case (test_name)
      "core_reset_list": test_core_reset_list();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    wait_decoder();
    wait_reads();
    wait_core(200);
    if (expected.size() > 0) fail($sformatf("%0d tiles sent but never stored", expected.size()));
    note($sformatf("%0d tiles stored, %0d responses checked, %0d reports, %0d errors", tiles_completed,
                   responses_done, reports_seen, error_count));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", error_count);
    end
    $finish;
  end

endmodule
