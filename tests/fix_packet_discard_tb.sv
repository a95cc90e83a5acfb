// ============================================================================
// fix_packet_discard_tb.sv  Packets taken while quads are discarded
// ============================================================================

`timescale 1ns / 1ps

module fix_packet_discard_tb;

  import ctw_ref_pkg::*;
  import ctw_tb_pkg::*;
  import ctw_scoreboard_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real DEC_PERIOD_NS    = 1.25;
  localparam int  RESET_MIN_CYCLES = 16;
  localparam int  INIT_BOUND       = 8192;
  localparam int  RUN_BUDGET_NS    = 400_000;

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

  logic         vdec_valid  = 1'b0;
  logic         vdec_ready;
  logic         vdec_config = 1'b0;
  logic [63:0]  vdec_data   = '0;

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
  // Memory and compositor
  // ==========================================================================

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
  // Decoder
  // ==========================================================================

  // The decoder is not reset with the block. The word it offers stays
  // offered through a reset of either domain, and the decoder goes on with
  // its stream, so the block's quad counter can restart inside the
  // decoder's own 1,024-quad span.
  longint block_quads;
  int     words_lost;
  bit     pool_taken;
  bit     header_taken;
  bit     next_taken;

  function automatic string opcode_name(bit [3:0] opcode);
    case (opcode)
      OP_POOL_BASE:   return "POOL_BASE";
      OP_HEADER_BASE: return "HEADER_BASE";
      OP_NEXT_TILE:   return "NEXT_TILE";
      OP_REPORT_ADDR: return "REPORT_ADDR";
      OP_REPORT:      return "REPORT";
      default:        return $sformatf("opcode %0d", opcode);
    endcase
  endfunction

  always @(posedge dec_clk) begin
    if (vdec_valid && vdec_ready === 1'b1) begin
      decoder_word_t word;
      word = decoder_queue.pop_front();
      decoder_words_accepted++;

      // A word taken while dec_rst_n is low is lost with the FIFO
      if (!dec_rst_n) begin
        words_lost++;
      end else if (word.config_flag) begin
        note($sformatf("%s taken at the decoder port %0d quads after the last tile start of the block's count",
                       opcode_name(word.data[63:60]), block_quads % TILE_QUADS));
`ifdef REPORT_STAMP
        // From D1 on the scoreboard splits a report's counts at its packet
        if (word.data[63:60] == OP_REPORT) report_packets_waiting++;
`endif
        if (word.data[63:60] == OP_POOL_BASE) pool_taken = 1;
        if (word.data[63:60] == OP_HEADER_BASE) header_taken = 1;
        if (word.data[63:60] == OP_NEXT_TILE) next_taken = 1;
      end else begin
        block_quads++;
      end
    end
    if (decoder_queue.size() > 0) begin
      vdec_valid  <= 1'b1;
      vdec_config <= decoder_queue[0].config_flag;
      vdec_data   <= decoder_queue[0].data;
    end else begin
      vdec_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // Reset monitors
  // ==========================================================================

  longint dec_reset_cycle      = 0;
  longint core_reset_dec_cycle = 0;
  longint core_release_cycle   = 0;

  always @(posedge dec_clk) begin
    bit quiet;
    quiet = (!dec_rst_n && dec_cycle - dec_reset_cycle >= 8) ||
            (!core_rst_n && dec_cycle - core_reset_dec_cycle >= 8);
    if (quiet && vdec_ready === 1'b1) fail("vdec_ready high while the FIFO is in reset");
  end

  // Configuration needs POOL_BASE, HEADER_BASE and NEXT_TILE since the core
  // reset, so the compositor port stays shut until all three have at least
  // crossed the decoder port.
  bit early_ready_seen;

  always @(posedge core_clk) begin
    if (core_rst_n && disp_req_ready === 1'b1 && !(pool_taken && header_taken && next_taken) &&
        !early_ready_seen) begin
      early_ready_seen = 1;
      fail("disp_req_ready high before POOL_BASE, HEADER_BASE and NEXT_TILE were all taken");
    end
  end

  // ==========================================================================
  // Status report monitor
  // ==========================================================================

  // W bursts follow the order of their AW. A beat with strobe 0x000000FF
  // under AWID 1 is a status report, wherever it is written.
  typedef struct {
    bit        id;
    bit [31:0] address;
  } write_address_t;

  typedef struct {
    bit [31:0] address;
    bit [63:0] word;
  } report_write_t;

  write_address_t write_order [$];
  bit [31:0]      burst_strobes [$];
  bit [63:0]      burst_words [$];
  bit             burst_open;
  bit [31:0]      first_strobe;
  bit [63:0]      first_word;
  report_write_t  report_log [$];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_order.delete();
      burst_strobes.delete();
      burst_words.delete();
      burst_open = 0;
    end else begin
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1) write_order.push_back('{axi_awid, axi_awaddr});
      if (axi_wvalid === 1'b1 && axi_wready === 1'b1) begin
        if (!burst_open) begin
          first_strobe = axi_wstrb;
          first_word   = axi_wdata[63:0];
        end
        burst_open = !axi_wlast;
        if (axi_wlast) begin
          burst_strobes.push_back(first_strobe);
          burst_words.push_back(first_word);
        end
      end
      while (write_order.size() > 0 && burst_strobes.size() > 0) begin
        write_address_t target;
        bit [31:0]      strobe;
        bit [63:0]      word;
        target = write_order.pop_front();
        strobe = burst_strobes.pop_front();
        word   = burst_words.pop_front();
        if (target.id && strobe == 32'h0000_00FF) report_log.push_back('{target.address, word});
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  string     test_name;
  int        test_seed;
  real       reset_low_ns;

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

  function automatic void queue_quads(tile_data data, int first, int count);
    decoder_word_t word;
    for (int n = first; n < first + count; n++) begin
      word      = '0;
      word.data = data.quads[n];
      decoder_queue.push_back(word);
    end
  endfunction

  function automatic tile_data new_tile(int noise_bits);
    tile_data data;
    data = new();
    make_tile(data, random_word(), noise_bits);
    return data;
  endfunction

  // A tile that the block must store, with its quads queued
  task automatic send_stored_tile(tile_data data, bit [15:0] tile, output tile_version version);
    version = add_tile(data, tile, 0);
    queue_quads(data, 0, TILE_QUADS);
  endtask

  // Bases, report address and a tile ID from the seed
  task automatic choose_configuration(output bit [15:0] tile);
    pool_base      = 8'(8'h10 + random_below(8'h60));
    header_base    = 13'(13'h1000 + random_below(13'h800));
    report_address = {4'hF, 23'(random_below(1 << 23)), 5'h0};
    tile           = 16'(random_below(60000));
    dram_clear_range({header_base, 19'h0}, 1 << 19);
  endtask

  task automatic send_configuration(bit [15:0] tile);
    send_packet(OP_POOL_BASE, 60'(pool_base));
    send_packet(OP_HEADER_BASE, 60'(header_base));
    send_packet(OP_NEXT_TILE, 60'(tile));
    send_packet(OP_REPORT_ADDR, 60'(report_address[31:5]));
  endtask

  // ==========================================================================
  // Resets and waits
  // ==========================================================================

  task automatic assert_core_reset();
    core_rst_n           = 1'b0;
    core_reset_dec_cycle = dec_cycle;
    pool_taken           = 0;
    header_taken         = 0;
    next_taken           = 0;
    early_ready_seen     = 0;
    core_reset();
  endtask

  task automatic release_core_reset();
    core_rst_n         = 1'b1;
    core_release_cycle = core_cycle + 1;
  endtask

  task automatic assert_dec_reset();
    dec_rst_n       = 1'b0;
    dec_reset_cycle = dec_cycle;
    block_quads     = 0;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Initialization is over when axi_rready and axi_bready rise
  task automatic wait_initialized();
    while (core_cycle - core_release_cycle < INIT_BOUND + 8) begin
      @(posedge core_clk);
      if (axi_rready === 1'b1 && axi_bready === 1'b1) begin
        note($sformatf("initialization over %0d core_clk cycles after core_rst_n rose",
                       core_cycle - core_release_cycle));
        return;
      end
    end
    fail($sformatf("axi_rready and axi_bready still low %0d cycles after core_rst_n rose", INIT_BOUND));
  endtask

  // Both resets at their minimum length, then the initialization
  task automatic power_on();
    assert_core_reset();
    assert_dec_reset();
    #(reset_low_ns);
    dec_rst_n = 1'b1;
    release_core_reset();
    wait_initialized();
  endtask

  task automatic wait_decoder(int limit_cycles = 100000);
    int waited;
    waited = 0;
    while (decoder_queue.size() > 0 || vdec_valid) begin
      @(posedge dec_clk);
      if (++waited > limit_cycles) begin
        fail($sformatf("decoder port stalled with %0d words left", decoder_queue.size()));
        return;
      end
    end
  endtask

  task automatic wait_reads(int limit_cycles = 40000);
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

  // Sends REPORT and checks where the report lands and what it counts
  task automatic report_and_check(string step, int installed, input int limit_cycles = 60000);
    report_write_t report;
    int            count;
    int            waited;
    count = report_log.size() + 1;
    send_packet(OP_REPORT, '0);
    add_report_expectation();
    waited = 0;
    while (report_log.size() < count) begin
      @(posedge core_clk);
      if (++waited > limit_cycles) begin
        fail($sformatf("%s: no status report written", step));
        return;
      end
    end
    report = report_log[count - 1];
    note($sformatf("%s: status report at %08h: installed %0d, free %0d, dropped %0d", step, report.address,
                   report.word[15:0], report.word[31:16], report.word[55:48]));
    if (report.address != report_address)
      fail($sformatf("%s: status report written at %08h, expected %08h from REPORT_ADDR", step, report.address,
                     report_address));
    if (report.word[55:48] != 8'(dropped_expected))
      fail($sformatf("%s: status report counts %0d configuration packets dropped, expected %0d", step,
                     report.word[55:48], dropped_expected));
    if (report.word[15:0] != 16'(installed))
      fail($sformatf("%s: status report counts %0d tiles installed, expected %0d", step, report.word[15:0],
                     installed));
  endtask

  task automatic wait_configured(string step, output bit configured, input int limit_cycles = 20000);
    int waited;
    waited     = 0;
    configured = 1;
    while (disp_req_ready !== 1'b1) begin
      @(posedge core_clk);
      if (++waited > limit_cycles) begin
        fail($sformatf("%s: disp_req_ready never rose, so the block never became configured", step));
        configured = 0;
        return;
      end
    end
  endtask

  // Every segment of a stored tile, and one tile never written
  task automatic read_tile(tile_version version, bit [15:0] absent);
    read_request request;
    for (int k = 0; k < version.segment_count; k++) begin
      request                 = new();
      request.tile            = version.tile;
      request.segment         = k;
      request.required_status = STATUS_OK;
      request_queue.push_back(request);
    end
    request                 = new();
    request.tile            = absent;
    request.segment         = 0;
    request.required_status = STATUS_NO_TILE;
    request_queue.push_back(request);
    wait_reads();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // power_up, power_up_base, power_up_header: one packet inside the
  // decoder's span before configuration
  // --------------------------------------------------------------------------
  // The first quad after the resets is a tile start of the block's own
  // count, so a packet 40 quads into the decoder's span lies inside that
  // count's first tile while every quad is still discarded.
  task automatic test_power_up(bit [3:0] early);
    tile_data    span;
    tile_version version;
    bit [15:0]   tile;
    bit          configured;

    choose_configuration(tile);
    power_on();

    span = new_tile(6);
    queue_quads(span, 0, 40);
    case (early)
      OP_POOL_BASE:   send_packet(OP_POOL_BASE, 60'(pool_base));
      OP_HEADER_BASE: send_packet(OP_HEADER_BASE, 60'(header_base));
      default:        send_packet(OP_REPORT_ADDR, 60'(report_address[31:5]));
    endcase
    queue_quads(span, 40, TILE_QUADS - 40);

    // Configuration at the span's end, then one tile
    if (early != OP_POOL_BASE) send_packet(OP_POOL_BASE, 60'(pool_base));
    if (early != OP_HEADER_BASE) send_packet(OP_HEADER_BASE, 60'(header_base));
    send_packet(OP_NEXT_TILE, 60'(tile));
    if (early != OP_REPORT_ADDR) send_packet(OP_REPORT_ADDR, 60'(report_address[31:5]));
    send_stored_tile(new_tile(8), tile, version);
    report_and_check($sformatf("%s inside the first span", opcode_name(early)), 1);

    wait_configured(test_name, configured);
    if (!configured) return;
    read_tile(version, tile ^ 16'h8000);
  endtask

  // --------------------------------------------------------------------------
  // dec_reset: NEXT_TILE inside the decoder's span after a dec_clk reset
  // --------------------------------------------------------------------------
  task automatic test_dec_reset();
    tile_version first_version;
    tile_version version;
    tile_data    span;
    bit [15:0]   first;
    bit [15:0]   tile;
    bit          configured;

    choose_configuration(first);
    power_on();
    send_configuration(first);
    send_stored_tile(new_tile(10), first, first_version);
    report_and_check("before the dec_clk reset", 1);
    wait_decoder();
    wait_core(100);

    // Minimum length, decoder idle
    #0.37;
    assert_dec_reset();
    #(reset_low_ns);
    dec_rst_n = 1'b1;

    tile = first + 16'd100 + 16'(random_below(1000));
    span = new_tile(4);
    queue_quads(span, 0, 300);
    send_packet(OP_NEXT_TILE, 60'(tile));
    queue_quads(span, 300, TILE_QUADS - 300);
    send_stored_tile(new_tile(9), tile, version);
    report_and_check("NEXT_TILE 300 quads after the dec_clk reset", 2);

    wait_configured(test_name, configured);
    if (!configured) return;
    read_tile(version, tile ^ 16'h8000);
    read_tile(first_version, first ^ 16'h8000);

    // Once tiles are stored again, a packet inside one is dropped
    span = new_tile(3);
    version = add_tile(span, tile + 16'd1, 0);
    queue_quads(span, 0, 500);
    send_packet(OP_REPORT_ADDR, 60'(report_address[31:5] ^ 27'h100));
    queue_quads(span, 500, TILE_QUADS - 500);
    dropped_expected++;
    report_and_check("REPORT_ADDR inside a stored tile", 3);
  endtask

  // --------------------------------------------------------------------------
  // both_resets: configuration inside the decoder's span after both resets
  // --------------------------------------------------------------------------
  // The resets overlap while the decoder is inside a tile, and it sends the
  // rest of that tile after them. The block counts tiles from the first
  // quad after the resets, so the configuration packets that close the
  // decoder's span lie inside the block's first tile. The block stores its
  // second tile, which straddles the decoder's next two.
  task automatic test_both_resets();
    tile_version version;
    tile_data    cut;
    tile_data    next_data;
    tile_data    after_data;
    tile_data    stored;
    bit [15:0]   first;
    bit [15:0]   tile;
    longint      cut_words;
    int          remaining;
    real         skew_ns;
    bit          configured;

    choose_configuration(first);
    power_on();
    send_configuration(first);
    send_stored_tile(new_tile(10), first, version);
    report_and_check("before the resets", 1);
    wait_decoder();

    // Resets overlap a few hundred quads into the next tile
    cut = new_tile(7);
    cut_words = decoder_words_accepted + 300 + random_below(400);
    void'(add_tile(cut, first + 16'd1, 1));
    queue_quads(cut, 0, TILE_QUADS);
    while (decoder_words_accepted < cut_words) @(posedge dec_clk);
    skew_ns = 1.0 + real'(random_below(3000)) / 1000.0;
    #0.21;
    assert_core_reset();
    #(skew_ns);
    assert_dec_reset();
    #(reset_low_ns);
    dec_rst_n = 1'b1;
    #(skew_ns);
    release_core_reset();

    // Every word still queued reaches the block's new count
    remaining = decoder_queue.size();
    note($sformatf("resets %.3f ns apart with %0d quads of the decoder's tile left, %0d words lost", skew_ns,
                   remaining, words_lost));
    if (remaining <= 0 || remaining >= TILE_QUADS)
      fail($sformatf("the resets fell outside the decoder's tile (%0d quads left)", remaining));

    // New configuration after the decoder's tile, then its next two tiles
    choose_configuration(tile);
    send_configuration(tile);
    next_data  = new_tile(8);
    after_data = new_tile(5);
    stored     = new();
    for (int n = 0; n < TILE_QUADS; n++) begin
      int index;
      index = TILE_QUADS - remaining + n;
      stored.quads[n] = index < TILE_QUADS ? next_data.quads[index] : after_data.quads[index - TILE_QUADS];
    end
    version = add_tile(stored, tile, 0);
    queue_quads(next_data, 0, TILE_QUADS);
    queue_quads(after_data, 0, TILE_QUADS - remaining);
    wait_initialized();
    report_and_check("configuration inside the block's first tile after both resets", 1);

    wait_configured(test_name, configured);
    if (!configured) return;
    read_tile(version, tile ^ 16'h8000);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    if (expected.size() > 0 && !expected[0].optional)
      fail($sformatf("tile %0h sent but never stored", expected[0].tile));
    note($sformatf("%0d tiles stored, %0d responses checked, %0d reports, %0d words lost in resets, %0d errors",
                   tiles_completed, responses_done, report_log.size(), words_lost, error_count));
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
    if (!$value$plusargs("test=%s", test_name)) test_name = "power_up";
    if (!$value$plusargs("seed=%d", test_seed)) test_seed = 1;
    seed_random(test_seed);
    #1;
    reset_low_ns = RESET_MIN_CYCLES * ((DEC_PERIOD_NS > core_period_ns) ? DEC_PERIOD_NS : core_period_ns);
    note($sformatf("test %s, seed %0d, core_clk %.3f ns, resets low for %.1f ns", test_name, test_seed,
                   core_period_ns, reset_low_ns));
    case (test_name)
      "power_up":        test_power_up(OP_REPORT_ADDR);
      "power_up_base":   test_power_up(OP_POOL_BASE);
      "power_up_header": test_power_up(OP_HEADER_BASE);
      "dec_reset":       test_dec_reset();
      "both_resets":     test_both_resets();
      default:           fail($sformatf("unknown test %s", test_name));
    endcase

    wait_decoder();
    wait_reads();
    wait_core(200);
    finish_run();
  end

endmodule
