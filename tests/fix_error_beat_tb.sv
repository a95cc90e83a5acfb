// ============================================================================
// fix_error_beat_tb.sv  Error beat under a saturated R channel
// ============================================================================

`timescale 1ns / 1ps

module fix_error_beat_tb;

  import ctw_ref_pkg::*;
  import ctw_tb_pkg::*;
  import ctw_scoreboard_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real DEC_PERIOD_NS   = 1.25;
  localparam int  INIT_CYCLES     = 2400;
  localparam int  RUN_BUDGET_NS   = 200_000;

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

  // The model checks and consumes the responses, and its own credit output
  // is left unused. The credits reach the block from the delay line below.
  logic model_credit;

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
    .rsp_credit  (model_credit)
  );

  // ==========================================================================
  // Credit return
  // ==========================================================================

  // Each credit comes back exactly CREDIT_DELAY cycles after its beat
  localparam int CREDIT_DELAY  = 8;
  localparam int WALK_CONTEXTS = 24;
  localparam int CREDIT_BEATS  = 32 * WALK_CONTEXTS;

  logic [CREDIT_DELAY-1:0] credit_line;

  always @(posedge core_clk) begin
    if (!core_rst_n) credit_line <= '0;
    else credit_line <= {credit_line[CREDIT_DELAY-2:0], disp_rsp_valid === 1'b1};
  end

  assign disp_rsp_credit = credit_line[CREDIT_DELAY-1];

  // The block must never hold more beats at the compositor than its credits
  int beats_unreturned;
  int peak_unreturned;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      beats_unreturned = 0;
    end else begin
      if (disp_rsp_valid === 1'b1) beats_unreturned++;
      if (disp_rsp_credit === 1'b1) beats_unreturned--;
      if (beats_unreturned > peak_unreturned) peak_unreturned = beats_unreturned;
      if (beats_unreturned > CREDIT_BEATS)
        fail($sformatf("%0d response beats at the compositor, above the %0d beats of credit", beats_unreturned,
                       CREDIT_BEATS));
    end
  end

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  // axi_rready must stay 1 from its rise after the reset onwards
  bit     rready_up;
  longint rready_low_cycles;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      rready_up = 0;
    end else if (axi_rready === 1'b1) begin
      rready_up = 1;
    end else if (rready_up) begin
      rready_low_cycles++;
      if (rready_low_cycles == 1) fail($sformatf("axi_rready %b after initialization", axi_rready));
    end
  end

  // R beats by phase: 0 saturated load, 1 error request waiting, 2 after its beat
  int     phase = -1;
  longint phase_cycles [3];
  longint phase_beats [3];

  always @(posedge core_clk) begin
    if (phase >= 0) begin
      phase_cycles[phase]++;
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1) phase_beats[phase]++;
    end
  end

  // Segment read latency, from the AR handshake to the last R beat
  longint ar_cycle [32];
  longint read_latency_min = -1;
  longint read_latency_max = -1;

  always @(posedge core_clk) begin
    if (axi_arvalid === 1'b1 && axi_arready === 1'b1) ar_cycle[axi_arid] = core_cycle;
    if (axi_rvalid === 1'b1 && axi_rready === 1'b1 && axi_rlast === 1'b1 && axi_rid != 5'd31) begin
      longint latency;
      latency = core_cycle - ar_cycle[axi_rid];
      if (read_latency_min < 0 || latency < read_latency_min) read_latency_min = latency;
      if (latency > read_latency_max) read_latency_max = latency;
    end
  end

  // Handshake and first beat of the request that ends in an error
  read_request error_request;
  longint      error_accept_cycle = -1;
  longint      error_beat_cycle   = -1;
  bit          error_beat_seen;

  always @(posedge core_clk) begin
    if (error_request != null) begin
      if (error_accept_cycle < 0 && disp_req_valid === 1'b1 && disp_req_ready === 1'b1 &&
          disp_req_tile == error_request.tile && disp_req_segment == 3'(error_request.segment))
        error_accept_cycle = core_cycle;
      if (error_accept_cycle >= 0 && !error_beat_seen && disp_rsp_valid === 1'b1 &&
          disp_rsp_tag == error_request.tag) begin
        error_beat_seen  = 1;
        error_beat_cycle = core_cycle;
      end
    end
  end

  // ==========================================================================
  // Request load
  // ==========================================================================

  localparam int QUEUED_REQUESTS = 8;

  bit          loading;
  tile_version load_tiles [$];

  always @(posedge core_clk) begin
    while (loading && request_queue.size() < QUEUED_REQUESTS) begin
      tile_version version;
      version = load_tiles[random_below(load_tiles.size())];
      request_queue.push_back(make_read(version.tile, random_below(version.segment_count)));
    end
  end

  // ==========================================================================
  // Stimulus helpers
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

  // The header table is cleared first, as the integration must after a core reset
  task automatic configure_block(bit [15:0] first_tile);
    pool_base      = 8'(8'h10 + random_below(8'h60));
    header_base    = 13'(13'h1000 + random_below(13'h800));
    report_address = {4'hF, 23'(random_below(1 << 23)), 5'h0};
    dram_clear_range({header_base, 19'h0}, 1 << 19);
    send_packet(OP_POOL_BASE, 60'(pool_base));
    send_packet(OP_HEADER_BASE, 60'(header_base));
    send_packet(OP_NEXT_TILE, 60'(first_tile));
    send_packet(OP_REPORT_ADDR, 60'(report_address[31:5]));
    next_tile_id = first_tile;
  endtask

  task automatic start_block(bit [15:0] first_tile);
    core_rst_n = 1'b0;
    dec_rst_n  = 1'b0;
    core_reset();
    #40;
    dec_rst_n  = 1'b1;
    core_rst_n = 1'b1;
    configure_block(first_tile);
  endtask

  // A tile of exactly the given number of segments. Full noise leaves
  // nothing to compress, and flat subblocks pack a tile into one segment.
  task automatic send_sized_tile(int segments, output tile_version version);
    tile_data      data;
    decoder_word_t word;
    data = new();
    for (int attempt = 0; attempt < 8; attempt++) begin
      if (segments == 1) make_range_tile(data, random_word(), 0, 1 + attempt % 2);
      else make_tile(data, random_word(), 10);
      pack_tile(data);
      if (data.segments == segments) break;
    end
    if (data.segments != segments) fail($sformatf("no tile of %0d segments found", segments));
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

  function automatic read_request make_read(bit [15:0] tile, int segment);
    read_request request;
    request         = new();
    request.tile    = tile;
    request.segment = segment;
    return request;
  endfunction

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
        fail("status report never written");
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

  // Smallest setting of the memory model whose last beat of an idle read
  // lands SEGMENT_LATENCY cycles after the AR handshake. The model counts
  // from the handshake edge and offers the beat one edge after its cycle.
  function automatic int latency_setting(int cycles);
    for (int ns = 1; ns < 2000; ns++)
      if (int'(real'(ns) / core_period_ns + 0.5) >= cycles - 1) return ns;
    return 2000;
  endfunction

  function automatic real share(longint beats, longint cycles);
    return cycles > 0 ? 100.0 * real'(beats) / real'(cycles) : 0.0;
  endfunction

  // ==========================================================================
  // saturated: an error beat behind 24 contexts of segment reads
  // ==========================================================================

  localparam int SEGMENT_LATENCY  = 512;
  localparam int LOAD_TILES       = 6;
  localparam int SATURATED_CYCLES = 20_000;
  // Interface section 8 bounds the wait by the 23 other contexts' reads,
  // 736 cycles after the walk, and this header lookup hits.
  localparam int ERROR_BOUND      = 750;
  localparam int WAIT_LIMIT       = 40_000;
  localparam int AFTER_CYCLES     = 2_000;
  localparam int ERROR_SEGMENT    = 3;

  // Stored tiles, cached headers and a saturated R channel
  task automatic saturate_reads(output tile_version short_tile);
    tile_version version;

    read_latency_ns = latency_setting(SEGMENT_LATENCY);
    start_block(16'(random_below(60000)));
    wait_decoder();
    wait_core(INIT_CYCLES);

    // Six tiles of 8 segments and one of 1
    repeat (LOAD_TILES) begin
      send_sized_tile(8, version);
      load_tiles.push_back(version);
    end
    send_sized_tile(1, short_tile);
    wait_decoder();
    report_and_wait();

    // One read alone for the latency
    request_queue.push_back(make_read(load_tiles[0].tile, 0));
    wait_reads();
    note($sformatf("idle segment read: last R beat %0d cycles after its AR (memory model at %0d ns)",
                   read_latency_min, read_latency_ns));
    if (read_latency_min != SEGMENT_LATENCY)
      fail($sformatf("idle segment read latency %0d cycles, %0d intended", read_latency_min, SEGMENT_LATENCY));

    // Headers into the head cache
    foreach (load_tiles[i]) request_queue.push_back(make_read(load_tiles[i].tile, 0));
    request_queue.push_back(make_read(short_tile.tile, 0));
    wait_reads();

    // Saturated load, counted from its first R beat
    loading = 1;
    while (!(axi_rvalid === 1'b1 && axi_rready === 1'b1)) @(posedge core_clk);
    phase = 0;
    wait_core(SATURATED_CYCLES);
    note($sformatf("saturated load: %0d R beats in %0d cycles (%.2f%%)", phase_beats[0], phase_cycles[0],
                   share(phase_beats[0], phase_cycles[0])));
    if (share(phase_beats[0], phase_cycles[0]) < 99.0)
      fail($sformatf("load does not saturate the R channel: %0d R beats in %0d cycles before the error request",
                     phase_beats[0], phase_cycles[0]));
  endtask

  task automatic test_saturated();
    tile_version short_tile;
    longint      waited;
    longint      wait_cycles;
    real         total_share;

    saturate_reads(short_tile);

    // The request that ends in CHAIN_END, offered next
    error_request                 = make_read(short_tile.tile, ERROR_SEGMENT);
    error_request.required_status = STATUS_CHAIN_END;
    request_queue.push_front(error_request);
    phase = 1;
    waited = 0;
    while (error_accept_cycle < 0 && waited < WAIT_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (error_accept_cycle < 0) begin
      fail($sformatf("request for segment %0d of tile %0h not taken within %0d cycles", ERROR_SEGMENT,
                     short_tile.tile, WAIT_LIMIT));
    end else begin
      note($sformatf("request for segment %0d of tile %0h (1 segment) taken with tag %0d, %0d cycles after its offer",
                     ERROR_SEGMENT, short_tile.tile, error_request.tag, waited));
      while (!error_beat_seen && core_cycle - error_accept_cycle < WAIT_LIMIT) @(posedge core_clk);
    end

    // The reads go on past the error beat, then drain
    if (error_beat_seen) begin
      phase = 2;
      wait_core(AFTER_CYCLES);
    end else begin
      fail($sformatf("no error beat for tag %0d within %0d cycles of its request, %0d R beats in those cycles",
                     error_request.tag, WAIT_LIMIT, phase_beats[1]));
    end
    loading = 0;
    phase   = -1;
    wait_reads();
    wait_core(100);

    // Error beat timing and content
    if (error_beat_seen) begin
      wait_cycles = error_beat_cycle - error_accept_cycle;
      note($sformatf("error beat: tag %0d, status %0d, %0d cycles after its request", error_request.tag,
                     error_request.status, wait_cycles));
      $display("FIGURE error_beat_cycles %0d", wait_cycles);
      if (wait_cycles > ERROR_BOUND)
        fail($sformatf("error beat for tag %0d left %0d cycles after its request, bound %0d", error_request.tag,
                       wait_cycles, ERROR_BOUND));
    end
    if (!error_request.done) fail($sformatf("request tag %0d for a segment beyond its tile never answered",
                                            error_request.tag));
    else if (error_request.beats_seen != 1 || error_request.status != STATUS_CHAIN_END)
      fail($sformatf("request tag %0d beyond its tile: %0d beats with status %0d, expected 1 with CHAIN_END",
                     error_request.tag, error_request.beats_seen, error_request.status));
    else if (error_request.head != short_tile.segments[0] || error_request.final_flag)
      fail($sformatf("error beat head %0d final %0d, expected head %0d final 0", error_request.head,
                     error_request.final_flag, short_tile.segments[0]));

    // Read figures
    total_share = share(phase_beats[0] + phase_beats[1] + phase_beats[2],
                        phase_cycles[0] + phase_cycles[1] + phase_cycles[2]);
    note($sformatf("from the error request's offer to its beat: %0d R beats in %0d cycles (%.2f%%)", phase_beats[1],
                   phase_cycles[1], share(phase_beats[1], phase_cycles[1])));
    note($sformatf("after the error beat: %0d R beats in %0d cycles (%.2f%%)", phase_beats[2], phase_cycles[2],
                   share(phase_beats[2], phase_cycles[2])));
    note($sformatf("segment read latency %0d to %0d cycles, peak beats at the compositor %0d", read_latency_min,
                   read_latency_max, peak_unreturned));
    $display("FIGURE read_beats_pct %.2f", total_share);
    if (total_share < 95.0) fail($sformatf("read_beats_pct %.2f over the load, below 95", total_share));
  endtask

  // ==========================================================================
  // two_errors: a second error walk ends while the first error beat is held
  // ==========================================================================

  // The second request must be taken this long before the first beat leaves.
  // Its lookup hits, so its walk then ends while that beat is still held.
  localparam int HELD_MARGIN = 100;

  // Handshake, first beat and beat count of each error request. Beats are
  // counted by tag until the compositor's next request with that tag is taken.
  read_request pair_request [2];
  longint      pair_accept_cycle [2] = '{-1, -1};
  longint      pair_beat_cycle [2]   = '{-1, -1};
  int          pair_beats [2];
  bit          pair_tag_reused [2];
  int          pair_fills;

  always @(posedge core_clk) begin
    for (int n = 0; n < 2; n++) begin
      if (pair_request[n] == null) continue;
      if (disp_req_valid === 1'b1 && disp_req_ready === 1'b1) begin
        if (pair_accept_cycle[n] < 0 && disp_req_tile == pair_request[n].tile &&
            disp_req_segment == 3'(pair_request[n].segment))
          pair_accept_cycle[n] = core_cycle;
        else if (pair_accept_cycle[n] >= 0 && disp_req_tag == pair_request[n].tag)
          pair_tag_reused[n] = 1;
      end
      if (pair_accept_cycle[n] >= 0 && !pair_tag_reused[n] && disp_rsp_valid === 1'b1 &&
          disp_rsp_tag == pair_request[n].tag) begin
        pair_beats[n]++;
        if (pair_beat_cycle[n] < 0) pair_beat_cycle[n] = core_cycle;
      end
    end
    if (pair_accept_cycle[0] >= 0 && pair_beat_cycle[1] < 0 && axi_arvalid === 1'b1 && axi_arready === 1'b1 &&
        axi_arid == 5'd31)
      pair_fills++;
  end

  task automatic test_two_errors();
    tile_version short_tile;
    bit [15:0]   absent_tile;
    bit [2:0]    pair_status [2];
    string       pair_name [2];
    longint      waited;

    saturate_reads(short_tile);

    // The other header of a stored tile's line is cached as zero. The stored
    // tiles are numbered in a row, so one end of the row has an absent partner.
    absent_tile = short_tile.tile[0] ? load_tiles[0].tile ^ 16'd1 : short_tile.tile ^ 16'd1;

    // CHAIN_END then NO_TILE, offered back to back
    pair_request[0]                 = make_read(short_tile.tile, ERROR_SEGMENT);
    pair_request[0].required_status = STATUS_CHAIN_END;
    pair_request[1]                 = make_read(absent_tile, 0);
    pair_request[1].required_status = STATUS_NO_TILE;
    pair_status                     = '{STATUS_CHAIN_END, STATUS_NO_TILE};
    pair_name[0] = $sformatf("segment %0d of tile %0h (1 segment)", ERROR_SEGMENT, short_tile.tile);
    pair_name[1] = $sformatf("segment 0 of tile %0h (never written)", absent_tile);
    request_queue.push_front(pair_request[1]);
    request_queue.push_front(pair_request[0]);
    waited = 0;
    while ((pair_beat_cycle[0] < 0 || pair_beat_cycle[1] < 0) && waited < WAIT_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end

    if (pair_beat_cycle[0] >= 0 && pair_beat_cycle[1] >= 0) wait_core(AFTER_CYCLES);
    loading = 0;
    phase   = -1;
    wait_reads();
    wait_core(100);

    // Each request has its own beat within the bound
    for (int n = 0; n < 2; n++) begin
      longint wait_cycles;
      if (pair_accept_cycle[n] < 0) begin
        fail($sformatf("request for %s never taken", pair_name[n]));
        continue;
      end
      if (pair_beat_cycle[n] < 0) begin
        fail($sformatf("no error beat for tag %0d, %s, within %0d cycles of the offer", pair_request[n].tag,
                       pair_name[n], WAIT_LIMIT));
        continue;
      end
      wait_cycles = pair_beat_cycle[n] - pair_accept_cycle[n];
      note($sformatf("%s: tag %0d taken at cycle %0d, %0d beats, status %0d, first beat %0d cycles later",
                     pair_name[n], pair_request[n].tag, pair_accept_cycle[n], pair_beats[n],
                     pair_request[n].status, wait_cycles));
      $display("FIGURE error_beat_cycles_%0d %0d", n + 1, wait_cycles);

      // The second beat also waits for the first. No segment read is issued
      // while either is held, so it waits for at most 22 contexts' reads and
      // one error beat, which keeps it within the same bound of its handshake.
      if (wait_cycles > ERROR_BOUND)
        fail($sformatf("error beat for tag %0d left %0d cycles after its request, bound %0d", pair_request[n].tag,
                       wait_cycles, ERROR_BOUND));
      if (pair_beats[n] != 1)
        fail($sformatf("%0d beats with tag %0d of %s, expected exactly 1", pair_beats[n], pair_request[n].tag,
                       pair_name[n]));
      if (!pair_request[n].done || pair_request[n].beats_seen != 1 || pair_request[n].status != pair_status[n])
        fail($sformatf("request tag %0d for %s: %0d beats with status %0d, expected 1 with status %0d",
                       pair_request[n].tag, pair_name[n], pair_request[n].beats_seen, pair_request[n].status,
                       pair_status[n]));
    end
    if (pair_request[0].done && pair_request[0].head != short_tile.segments[0])
      fail($sformatf("error beat head %0d, expected head %0d", pair_request[0].head, short_tile.segments[0]));

    // The case must really arise, with the second walk ended while the first beat waits
    if (pair_fills > 0)
      fail($sformatf("%0d header fills issued for the error requests, whose lookups must hit", pair_fills));
    if (pair_accept_cycle[1] >= 0 && pair_beat_cycle[0] >= 0 &&
        pair_beat_cycle[0] - pair_accept_cycle[1] < HELD_MARGIN)
      fail($sformatf("second error request taken %0d cycles before the first beat, at least %0d needed",
                     pair_beat_cycle[0] - pair_accept_cycle[1], HELD_MARGIN));
    if (pair_beat_cycle[0] >= 0 && pair_beat_cycle[1] >= 0)
      note($sformatf("second error beat %0d cycles after the first, peak beats at the compositor %0d",
                     pair_beat_cycle[1] - pair_beat_cycle[0], peak_unreturned));
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    if (rready_low_cycles > 0) fail($sformatf("axi_rready low in %0d cycles after initialization", rready_low_cycles));
    note($sformatf("%0d tiles stored, %0d responses checked, %0d reports, %0d errors", tiles_completed,
                   responses_done, reports_seen, error_count));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", error_count);
    end
    $finish;
  endtask

  initial begin
    #(RUN_BUDGET_NS * 1.0);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, RUN_BUDGET_NS));
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "saturated";
    if (!$value$plusargs("seed=%d", test_seed)) test_seed = 1;
    seed_random(test_seed);
    note($sformatf("test %s, seed %0d, core_clk %.3f ns", test_name, test_seed, core_period_ns));
    case (test_name)
      "saturated":  test_saturated();
      "two_errors": test_two_errors();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
