// ============================================================================
// d0_release_wrap_tb.sv  Chain release while the free list is drawn
// ============================================================================

`timescale 1ns / 1ps

module d0_release_wrap_tb;

  import ctw_ref_pkg::*;
  import ctw_tb_pkg::*;
  import ctw_scoreboard_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real DEC_PERIOD_NS      = 1.25;
  localparam int  RESET_MIN_CYCLES   = 16;
  localparam int  RUN_BUDGET_NS      = 1_500_000;

  // Streaming
  localparam int  FULL_NOISE         = 10;
  localparam int  FULL_SEGMENTS      = 8;
  localparam int  TILE_KINDS         = 4;
  localparam int  QUEUED_TILES       = 2;
  localparam int  LIST_SETTLE_CYCLES = 500;
  localparam real POLL_NS            = 320.0;
  localparam real STALL_NS           = 10_000.0;

  // The cache holds up to 2,048 IDs ahead of the list head. The margin covers
  // the output and assembly words and the cycles between the install and the
  // release.
  localparam int  CACHE_IDS          = 2048;
  localparam int  REUSE_WINDOW       = CACHE_IDS + 64;
  localparam int  AFTER_TILES        = REUSE_WINDOW / FULL_SEGMENTS + 2;

  // Rewrites in mid-stream, once the list is drawn past the cache's IDs
  localparam int  WRAP_TILES         = CACHE_IDS / FULL_SEGMENTS + 8;
  localparam int  REWRITE_SPACING    = 3;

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
  // Segments written
  // ==========================================================================

  // Segment bursts in AW order since the last core reset
  int     stored_order [$];
  longint stored_cycle [$];

  always @(posedge core_clk) begin
    if (core_rst_n && axi_awvalid && axi_awready && axi_awid == 1'b0) begin
      stored_order.push_back(int'(axi_awaddr[23:10]));
      stored_cycle.push_back(core_cycle);
    end
  end

  function automatic int stored_by(longint cycle);
    int count;
    count = 0;
    foreach (stored_cycle[i]) begin
      if (stored_cycle[i] <= cycle) count++;
    end
    return count;
  endfunction

  function automatic string chain_text(tile_version version);
    string text;
    text = $sformatf("%0d", version.segments[0]);
    for (int k = 1; k < version.segment_count; k++) text = {text, $sformatf(" %0d", version.segments[k])};
    return text;
  endfunction

  // ==========================================================================
  // List order
  // ==========================================================================

  class released_chain;
    tile_version version;
    int          released_at;
    int          position;
    int          reused_at;
  endclass

  // After a core reset link[s] = s + 1, and a freed chain goes in front of
  // the list head. Every segment stored is therefore the next new segment or
  // the next segment of a released chain in chain order, and the cache in
  // front of the list holds at most 2,048 IDs.
  function automatic void check_list_order(string step);
    released_chain chains [$];
    int            next_new;
    int            out_of_order;

    foreach (versions[tile]) begin
      for (int i = 0; i < versions[tile].size(); i++) begin
        tile_version version;
        version = versions[tile][i];
        if (version.superseded && !version.dropped) begin
          released_chain chain;
          chain             = new();
          chain.version     = version;
          chain.released_at = stored_by(version.superseded_cycle);
          chain.position    = 0;
          chain.reused_at   = -1;
          chains.push_back(chain);
        end
      end
    end
    if (chains.size() == 0) fail($sformatf("%s: no chain was released", step));

    // Walk the bursts in order
    next_new     = 0;
    out_of_order = 0;
    foreach (stored_order[i]) begin
      int segment;
      bit matched;
      segment = stored_order[i];
      if (segment == next_new) begin
        next_new++;
        continue;
      end
      matched = 0;
      foreach (chains[c]) begin
        released_chain chain;
        chain = chains[c];
        if (!matched && i >= chain.released_at && chain.position < chain.version.segment_count &&
            int'(chain.version.segments[chain.position]) == segment) begin
          chain.position++;
          if (chain.position == chain.version.segment_count) chain.reused_at = i;
          matched = 1;
        end
      end
      if (!matched) begin
        if (out_of_order == 0)
          fail($sformatf("%s: segment %0d stored by burst %0d, where the list holds new segment %0d next", step,
                         segment, i, next_new));
        out_of_order++;
      end
    end

    // Each released chain back in use
    foreach (chains[c]) begin
      released_chain chain;
      string         name;
      int            after;
      chain = chains[c];
      name  = $sformatf("released chain of tile %0h (segments %s)", chain.version.tile, chain_text(chain.version));
      after = stored_order.size() - chain.released_at;
      if (chain.reused_at < 0 && after < REUSE_WINDOW)
        fail($sformatf("%s: only %0d segments stored after the release of the %s, fewer than the %0d checked",
                       step, after, name, REUSE_WINDOW));
      else if (chain.reused_at < 0)
        fail($sformatf("%s: %s not stored again within %0d segments of its release, %0d of %0d segments reused",
                       step, name, REUSE_WINDOW, chain.position, chain.version.segment_count));
      else if (chain.reused_at - chain.released_at >= REUSE_WINDOW)
        fail($sformatf("%s: %s stored again %0d segments after its release, beyond the cache's %0d IDs", step,
                       name, chain.reused_at - chain.released_at + 1, CACHE_IDS));
      else
        note($sformatf("%s: %s stored again in chain order by burst %0d, %0d segments after its release", step,
                       name, chain.reused_at, chain.reused_at - chain.released_at + 1));
    end
    note($sformatf("%s: %0d segment bursts, new segments 0 to %0d in list order, %0d out of order", step,
                   stored_order.size(), next_new - 1, out_of_order));
  endfunction

  function automatic void check_report(string step, bit [63:0] word);
    int free;
    free = POOL_SEGMENTS - live_segments();
    if (int'(word[31:16]) != free)
      fail($sformatf("%s: free segments %0d, expected %0d", step, word[31:16], free));
    if (word[47:32] != 16'd0)
      fail($sformatf("%s: lost tiles %0d, expected 0", step, word[47:32]));
    note($sformatf("%s: free segments %0d, lost tiles %0d", step, word[31:16], word[47:32]));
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

  // Full noise leaves nothing to compress, so every tile takes all 8
  // segments. A few tiles are packed once and sent in turn.
  tile_data full_tiles [TILE_KINDS];
  int       full_turn;

  task automatic prepare_full_tiles();
    for (int kind = 0; kind < TILE_KINDS; kind++) begin
      full_tiles[kind] = new();
      make_tile(full_tiles[kind], random_word(), FULL_NOISE);
      pack_tile(full_tiles[kind]);
      if (full_tiles[kind].segments != FULL_SEGMENTS)
        fail($sformatf("tile kind %0d packs into %0d segments, not %0d", kind, full_tiles[kind].segments,
                       FULL_SEGMENTS));
    end
  endtask

  task automatic send_full_tile(output tile_version version);
    tile_data      data;
    decoder_word_t word;
    data      = full_tiles[full_turn];
    full_turn = (full_turn + 1) % TILE_KINDS;

    version               = new();
    version.data          = data;
    version.bytes         = data.bytes;
    version.segment_count = data.segments;
    version.order         = tile_sequence++;
    version.tile          = next_tile_id;
    expected.push_back(version);
    next_tile_id += 16'd1;

    for (int n = 0; n < TILE_QUADS; n++) begin
      word            = '0;
      word.data       = data.quads[n];
      word.tile_first = n == 0;
      word.tile_last  = n == TILE_QUADS - 1;
      decoder_queue.push_back(word);
    end
  endtask

  // A new version of a stored tile, so that its old chain is released
  task automatic rewrite_tile(bit [15:0] tile);
    tile_version version;
    bit [15:0]   resume;
    resume = next_tile_id;
    send_next_tile(tile);
    send_full_tile(version);
    send_next_tile(resume);
  endtask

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
      stored_order.delete();
      stored_cycle.delete();
    end
    if (decoder_side) begin
      dec_rst_n = 1'b0;
      decoder_queue.delete();
    end
    #(low_ns);
    if (core) core_rst_n = 1'b1;
    if (decoder_side) dec_rst_n = 1'b1;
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

  // ==========================================================================
  // Traffic
  // ==========================================================================

  // Queues the tiles, keeping two at the decoder port so that it never
  // idles, and returns once the last is queued. A writer that waits for a
  // segment stops the port, and the run ends there. The queue is polled by
  // delay to keep the simulator's scheduling light.
  task automatic stream_tiles(int tiles);
    tile_version version;
    longint      accepted;
    real         still;
    int          sent;

    sent     = 0;
    still    = 0.0;
    accepted = decoder_words_accepted;
    while (sent < tiles) begin
      if (decoder_queue.size() < QUEUED_TILES * TILE_QUADS) begin
        send_full_tile(version);
        sent++;
        continue;
      end

      #(POLL_NS);
      if (decoder_words_accepted != accepted) begin
        accepted = decoder_words_accepted;
        still    = 0.0;
      end else begin
        still += POLL_NS;
      end
      if (still >= STALL_NS) begin
        fail($sformatf("decoder port stopped after %0d segment bursts", stored_order.size()));
        finish_run();
      end
    end
  endtask

  // The rewritten tiles and every tile that took a released segment
  task automatic read_release_tiles();
    bit          released [int];
    bit          wanted [int];
    read_request request;

    foreach (versions[tile]) begin
      for (int i = 0; i < versions[tile].size() - 1; i++) begin
        for (int k = 0; k < versions[tile][i].segment_count; k++) released[int'(versions[tile][i].segments[k])] = 1;
      end
    end
    foreach (versions[tile]) begin
      tile_version latest;
      latest = versions[tile][$];
      if (versions[tile].size() > 1) wanted[tile] = 1;
      for (int k = 0; k < latest.segment_count; k++) begin
        if (released.exists(int'(latest.segments[k]))) wanted[tile] = 1;
      end
    end
    foreach (wanted[tile]) begin
      for (int k = 0; k < versions[tile][$].segment_count; k++) read_segment(16'(tile), k, request);
    end
    wait_reads();
    note($sformatf("%0d tiles read back, %0d responses checked", wanted.size(), responses_done));
  endtask

  // Report and checks once the traffic has drained
  task automatic check_end(string step);
    bit [63:0] word;
    wait_decoder();
    wait_core(LIST_SETTLE_CYCLES);
    report(word);
    check_report(step, word);
    check_list_order(step);
    read_release_tiles();
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic finish_run();
    if (expected.size() > 0 && !expected[0].optional)
      fail($sformatf("%0d tiles sent but never stored", expected.size()));
    note($sformatf("%0d tiles stored, %0d segment bursts since the core reset, %0d reports, %0d errors",
                   tiles_completed, stored_order.size(), reports_seen, error_count));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", error_count);
    end
    $finish;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // release_early: a chain released while the cache holds the first IDs
  // --------------------------------------------------------------------------
  task automatic test_release_early();
    tile_version version;
    bit [15:0]   base;
    bit [63:0]   word;

    prepare_full_tiles();
    hold_reset(1'b1, 1'b1);
    base = 16'(random_below(60000));
    configure_block(base);

    // Segments 0 to 7 released with the writer idle
    send_full_tile(version);
    send_full_tile(version);
    rewrite_tile(base);
    wait_decoder();
    wait_core(LIST_SETTLE_CYCLES);
    report(word);
    check_report("first chain released", word);

    // The cache's IDs and the list head behind them
    stream_tiles(AFTER_TILES);
    check_end("past the cache");
  endtask

  // --------------------------------------------------------------------------
  // release_wrap: chains released while the list is drawn past the cache
  // --------------------------------------------------------------------------
  task automatic test_release_wrap();
    bit [15:0] base;

    prepare_full_tiles();
    hold_reset(1'b1, 1'b1);
    base = 16'(random_below(60000));
    configure_block(base);

    // One chain from the cache's IDs and one from the list, each released
    // with the port busy
    stream_tiles(WRAP_TILES);
    rewrite_tile(base);
    stream_tiles(REWRITE_SPACING);
    rewrite_tile(base + 16'(WRAP_TILES - 4));
    stream_tiles(AFTER_TILES);
    check_end("list drawn past the cache");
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
    if (!$value$plusargs("test=%s", test_name)) test_name = "release_wrap";
    if (!$value$plusargs("seed=%d", test_seed)) test_seed = 1;
    seed_random(test_seed);
    #1;
    note($sformatf("test %s, seed %0d, core_clk %.3f ns", test_name, test_seed, core_period_ns));
    case (test_name)
      "release_early": test_release_early();
      "release_wrap":  test_release_wrap();
      default:         fail($sformatf("unknown test %s", test_name));
    endcase

    wait_decoder();
    wait_reads();
    wait_core(200);
    finish_run();
  end

endmodule
