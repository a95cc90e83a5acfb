// ============================================================================
// fix_fill_error_tb.sv  R error responses on head-cache line fills
// ============================================================================

`timescale 1ns / 1ps

module fix_fill_error_tb;

  import ctw_ref_pkg::*;
  import ctw_tb_pkg::*;
  import ctw_scoreboard_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real DEC_PERIOD_NS    = 1.25;
  localparam int  RESET_MIN_CYCLES = 16;
  localparam int  INIT_CYCLES      = 2400;
  localparam int  RUN_BUDGET_NS    = 2_000_000;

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

  logic         memory_rvalid;
  logic [4:0]   memory_rid;
  logic [255:0] memory_rdata;
  logic [1:0]   memory_rresp;
  logic         memory_rlast;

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
    .rvalid  (memory_rvalid),
    .rready  (axi_rready),
    .rid     (memory_rid),
    .rdata   (memory_rdata),
    .rresp   (memory_rresp),
    .rlast   (memory_rlast)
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
  // R error on one header fill
  // ==========================================================================

  // The memory model answers header fills with OKAY only, so the R channel
  // passes through this stage, which gives the beat of one chosen fill an
  // error response (SLVERR unless the test picks EXOKAY or DECERR). Its data
  // is either the memory's (the true headers) or a beat of the test's own.
  // The memory model counts only the errors it sends itself, so the stage
  // counts its own for the status word check.
  localparam logic [4:0] FILL_ID     = 5'd31;
  localparam logic [1:0] RESP_EXOKAY = 2'b01;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  function automatic string response_name(bit [1:0] response);
    case (response)
      2'b00:   return "OKAY";
      2'b01:   return "EXOKAY";
      2'b10:   return "SLVERR";
      default: return "DECERR";
    endcase
  endfunction

  bit         fault_armed;
  bit [1:0]   fault_response = RESP_SLVERR;
  bit [31:0]  fault_address;
  bit         fault_true_data;
  bit [255:0] fault_data;
  logic       fault_pending = 1'b0;
  longint     fault_cycle   = -1;
  int         faults_injected;
  logic       fault_beat;

  assign fault_beat = fault_pending & memory_rvalid & (memory_rid == FILL_ID);
  assign axi_rvalid = memory_rvalid;
  assign axi_rid    = memory_rid;
  assign axi_rlast  = memory_rlast;
  assign axi_rresp  = fault_beat ? fault_response : memory_rresp;
  assign axi_rdata  = (fault_beat && !fault_true_data) ? fault_data : memory_rdata;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      fault_pending <= 1'b0;
    end else begin
      if (fault_armed && axi_arvalid === 1'b1 && axi_arready === 1'b1 && axi_arid == FILL_ID &&
          axi_araddr == fault_address) begin
        fault_pending <= 1'b1;
        fault_armed = 0;
      end
      if (fault_beat && axi_rready === 1'b1) begin
        fault_pending <= 1'b0;
        fault_cycle = core_cycle;
        faults_injected++;
`ifdef REPORT_STAMP
        // From D1 on the scoreboard times each error for the split between reports
        axi_error_response();
`else
        axi_errors_issued++;
`endif
        note($sformatf("header fill at %08h answered with %s, data %064h", fault_address,
                       response_name(axi_rresp), axi_rdata));
      end
    end
  end

  // ==========================================================================
  // Port monitors
  // ==========================================================================

  typedef struct {
    longint    cycle;
    bit [31:0] address;
    bit        error;
  } port_event_t;

  // One header fill is outstanding at a time, so its beat takes the last fill address
  port_event_t fills [$];
  port_event_t segment_reads [$];
  port_event_t writebacks [$];
  bit [31:0]   fill_address;

  always @(posedge core_clk) begin
    port_event_t item;
    if (core_rst_n) begin
      if (axi_arvalid === 1'b1 && axi_arready === 1'b1) begin
        if (axi_arid == FILL_ID) begin
          fill_address = axi_araddr;
        end else begin
          item = '{cycle: core_cycle, address: axi_araddr, error: 1'b0};
          segment_reads.push_back(item);
        end
      end
      if (axi_rvalid === 1'b1 && axi_rready === 1'b1 && axi_rid == FILL_ID) begin
        item = '{cycle: core_cycle, address: fill_address, error: axi_rresp != 2'b00};
        fills.push_back(item);
      end
      if (axi_awvalid === 1'b1 && axi_awready === 1'b1 && axi_awid === 1'b1) begin
        item = '{cycle: core_cycle, address: axi_awaddr, error: 1'b0};
        writebacks.push_back(item);
      end
    end
  end

  // Header table beat that holds the line of a tile
  function automatic bit [31:0] line_address(bit [15:0] tile);
    return header_address(header_base, int'(tile)) & ~32'h1F;
  endfunction

  function automatic int writebacks_of(bit [15:0] tile);
    int count;
    count = 0;
    foreach (writebacks[i]) count += writebacks[i].address == line_address(tile);
    return count;
  endfunction

  // Latest fill of the tile's line up to a cycle, -1 when there is none
  function automatic int latest_fill(bit [15:0] tile, longint cycle);
    for (int i = fills.size() - 1; i >= 0; i--) begin
      if (fills[i].cycle <= cycle && fills[i].address == line_address(tile)) return i;
    end
    return -1;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Full noise leaves nothing to compress, so such a tile takes 8 segments
  localparam int FULL_NOISE    = 10;
  localparam int FULL_SEGMENTS = 8;
  localparam int TILE_KINDS    = 4;
  localparam int QUEUED_TILES  = 2;
  localparam int SET_STRIDE    = 512;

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

  function automatic void queue_quads(tile_data data);
    decoder_word_t word;
    for (int n = 0; n < TILE_QUADS; n++) begin
      word            = '0;
      word.data       = data.quads[n];
      word.tile_first = n == 0;
      word.tile_last  = n == TILE_QUADS - 1;
      decoder_queue.push_back(word);
    end
  endfunction

  task automatic send_tile(int noise_bits, output tile_version version);
    tile_data data;
    data = new();
    make_tile(data, random_word(), noise_bits);
    version = add_tile(data, next_tile_id, 0);
    next_tile_id += 16'd1;
    queue_quads(data);
  endtask

  // A few full tiles are packed once and sent in turn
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
    tile_data data;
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
    queue_quads(data);
  endtask

  task automatic read_segment(bit [15:0] tile, int segment, output read_request request);
    request         = new();
    request.tile    = tile;
    request.segment = segment;
    request_queue.push_back(request);
  endtask

  // ==========================================================================
  // Resets and waits
  // ==========================================================================

  task automatic hold_reset();
    real low_ns;
    low_ns     = RESET_MIN_CYCLES * ((DEC_PERIOD_NS > core_period_ns) ? DEC_PERIOD_NS : core_period_ns);
    core_rst_n = 1'b0;
    dec_rst_n  = 1'b0;
    core_reset();
    decoder_queue.delete();
    #(low_ns);
    core_rst_n = 1'b1;
    dec_rst_n  = 1'b1;
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_decoder(int limit_cycles = 100000);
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

  task automatic report(output bit [63:0] word, input int limit_cycles = 100000);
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

  task automatic power_up(bit [15:0] first_tile);
    hold_reset();
    configure_block(first_tile);
    wait_decoder();
    wait_core(INIT_CYCLES);
  endtask

  // ==========================================================================
  // Head-cache lines
  // ==========================================================================

  // Even tile of a line in the given set, with a tag from the seed
  function automatic bit [15:0] line_tile(int set);
    return {7'(random_below(128)), 8'(set), 1'b0};
  endfunction

  // Tiles never written share the set of the line but not its tag, so each
  // lookup of one misses and fills a clean line of zero headers
  function automatic bit [15:0] set_partner(bit [15:0] tile, int index);
    return {tile[15:1], 1'b0} + 16'(SET_STRIDE * index);
  endfunction

  // Lookups of other lines of the set until the line of the tile is evicted
  // with its write-back
  task automatic evict_dirty_line(bit [15:0] tile);
    read_request request;
    int          writebacks_before;
    writebacks_before = writebacks_of(tile);
    for (int index = 1; index <= 12 && writebacks_of(tile) == writebacks_before; index++) begin
      read_segment(set_partner(tile, index), 0, request);
      wait_reads();
    end
    if (writebacks_of(tile) == writebacks_before)
      fail($sformatf("line of tiles %0h and %0h never written back after twelve other lines of its set", tile & ~1,
                     tile | 1));
    else
      note($sformatf("line of tiles %0h and %0h evicted with its write-back to %08h", tile & ~1, tile | 1,
                     line_address(tile)));
  endtask

  // Eight other lines of the set, whose pseudo-LRU evicts every older way
  task automatic evict_clean_line(bit [15:0] tile);
    read_request request;
    for (int index = 20; index < 28; index++) begin
      read_segment(set_partner(tile, index), 0, request);
      wait_reads();
    end
  endtask

  task automatic arm_fault(bit [15:0] tile, bit true_data, bit [255:0] data, bit [1:0] response = RESP_SLVERR);
    fault_address   = line_address(tile);
    fault_true_data = true_data;
    fault_data      = data;
    fault_response  = response;
    fault_armed     = 1;
  endtask

  // Random words whose valid bit is set and whose count covers segment 0, so
  // that a block that takes them as headers walks into the pool
  function automatic bit [255:0] junk_headers();
    bit [255:0] beat;
    for (int i = 0; i < 8; i++) beat[32 * i +: 32] = random_word();
    for (int word = 0; word < 4; word++) begin
      beat[64 * word]           = 1'b1;
      beat[64 * word + 29 +: 4] = 4'(1 + random_below(FULL_SEGMENTS));
    end
    return beat;
  endfunction

  function automatic bit [63:0] header_of(tile_version version);
    return header_word(1, version.segments[0], version.segments[version.segment_count - 1], version.segment_count,
                       version.bytes);
  endfunction

  // ==========================================================================
  // Reads checked against the line's latest fill
  // ==========================================================================

  // The header that a request walks comes from the latest fill of its line,
  // for a tile not installed since. After a fill with RRESP not OKAY both
  // headers of the line are invalid: one NO_TILE beat and no segment read.
  // After an OKAY fill the tile's stored header is walked again. The
  // request whose lookup met the error fill gets NO_TILE in every case.
  // The scoreboard's confirmations of the tile are dropped first, because
  // they would refuse NO_TILE for a tile that has been installed.
  int watched_reads;

  task automatic read_watched(bit [15:0] tile, int segment, output read_request request);
    string       name;
    int          reads_before;
    int          fill;
    bit          met_error;
    bit          stored;
    tile_version version;
    bit [2:0]    wanted;

    confirmations.delete(int'(tile));
    reads_before = segment_reads.size();
    read_segment(tile, segment, request);
    wait_reads();
    watched_reads++;

    name      = $sformatf("tile %0h segment %0d", tile, segment);
    fill      = latest_fill(tile, request.done_cycle);
    met_error = fault_cycle > request.accept_cycle && fault_cycle <= request.done_cycle;
    stored    = versions.exists(int'(tile));
    if (stored) version = versions[int'(tile)][$];
    if (fill < 0) begin
      fail($sformatf("%s: no header fill of its line %08h seen", name, line_address(tile)));
      return;
    end
    if (fills[fill].error || met_error) begin
      if (request.status != STATUS_NO_TILE || request.head != 0)
        fail($sformatf("%s: status %0d with head %0d after an R error on the header fill of its line, expected NO_TILE",
                       name, request.status, request.head));
      for (int i = reads_before; i < segment_reads.size(); i++) begin
        fail($sformatf("%s: segment read %0d at %08h (segment %0d) after an R error on the header fill of its line",
                       name, i - reads_before, segment_reads[i].address, segment_reads[i].address[23:10]));
      end
    end else begin
      wanted = expected_status(stored, stored ? version.segment_count : 0, segment);
      if (request.status != wanted)
        fail($sformatf("%s: status %0d after its line was filled again, expected %0d", name, request.status, wanted));
    end
  endtask

  task automatic read_watched_tile(bit [15:0] tile);
    read_request request;
    int          count;
    count = versions.exists(int'(tile)) ? versions[int'(tile)][$].segment_count : 1;
    for (int k = 0; k < count; k++) read_watched(tile, k, request);
  endtask

  task automatic read_tile(tile_version version);
    read_request request;
    for (int k = 0; k < version.segment_count; k++) begin
      read_segment(version.tile, k, request);
      request.required_status = STATUS_OK;
    end
    wait_reads();
  endtask

  task automatic wait_fault(int count, int limit_cycles = 40000);
    int waited;
    waited = 0;
    while (faults_injected < count && waited < limit_cycles) begin
      @(posedge core_clk);
      waited++;
    end
    if (faults_injected < count) fail($sformatf("R error never injected on the header fill at %08h", fault_address));
  endtask

  // The errors field counts from the core reset up to D0 and since the
  // previous report from D1 on
  function automatic void check_errors_counted(bit [63:0] earlier, bit [63:0] later, int count, string response);
    int wanted;
`ifdef REPORT_STAMP
    wanted = count;
`else
    wanted = int'(earlier[62:56]) + count;
`endif
    if (int'(later[62:56]) != wanted)
      fail($sformatf("status report: errors %0d after %0d header fill answered with %s, expected %0d", later[62:56],
                     count, response, wanted));
  endfunction

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Lines of the tests lie in sets 160 to 255, away from sets 0 to 139 of
  // the tiles that follow the install
  localparam int LINE_SET_FIRST = 160;

  // --------------------------------------------------------------------------
  // fill_error_read: lookups after an R error on the fill of a written line
  // --------------------------------------------------------------------------
  task automatic test_fill_error_read();
    bit [15:0]   lines [2];
    tile_version version;
    read_request request;
    bit [63:0]   word;
    int          set;

    power_up(16'h0);
    set = LINE_SET_FIRST + random_below(48);
    lines[0] = line_tile(set);
    lines[1] = line_tile(set + 48);

    foreach (lines[i]) begin
      send_next_tile(lines[i]);
      repeat (2) send_tile(random_below(11), version);
    end
    report(word);

    foreach (lines[i]) begin
      evict_dirty_line(lines[i]);
      if (i == 0) begin
        note($sformatf("line of tiles %0h and %0h: fill answered with SLVERR and random headers", lines[i],
                       lines[i] + 16'd1));
        arm_fault(lines[i], 0, junk_headers());
      end else begin
        note($sformatf("line of tiles %0h and %0h: fill answered with SLVERR and the stored headers", lines[i],
                       lines[i] + 16'd1));
        arm_fault(lines[i], 1, '0);
      end

      // Both tiles of the line, first and last segments
      read_watched(lines[i], 0, request);
      wait_fault(i + 1);
      read_watched(lines[i] + 16'd1, 0, request);
      read_watched(lines[i], versions[int'(lines[i])][$].segment_count - 1, request);
      read_watched(lines[i] + 16'd1, versions[int'(lines[i] + 16'd1)][$].segment_count - 1, request);

      // Filled again once evicted, both tiles whole
      evict_clean_line(lines[i]);
      read_watched(lines[i], 0, request);
      if (latest_fill(lines[i], request.done_cycle) >= 0 && fills[latest_fill(lines[i], request.done_cycle)].error)
        fail($sformatf("line of tile %0h not filled again after eight other lines of its set", lines[i]));
      read_watched_tile(lines[i]);
      read_watched_tile(lines[i] + 16'd1);
    end
    report(word);
  endtask

  // --------------------------------------------------------------------------
  // fill_error_install: an install whose fill returns another tile's header
  // --------------------------------------------------------------------------
  // Tile 2m+1 is written again after its line was evicted, so its install
  // fills the line, and the fill is answered with SLVERR and a beat of four
  // copies of tile X's header. The old header is then invalid and nothing
  // is released, so X keeps its chain. The free-ID cache hands out its
  // 2,048 IDs before a chain released now, so the tiles that follow take
  // X's segments if X was released.
  localparam int FOLLOW_TILES   = 2048 / FULL_SEGMENTS + 24;
  localparam int SETTLE_CYCLES  = 1000;
  localparam int LEAKED_KEY     = 65536;

  task automatic test_fill_error_install();
    tile_version x_version;
    tile_version pair [2];
    tile_version rewrite;
    tile_version version;
    read_request request;
    bit [15:0]   x_tile;
    bit [15:0]   line;
    bit [63:0]   word;
    bit [63:0]   x_header;
    int          free_before;
    int          free_after;
    int          set;

    prepare_full_tiles();
    power_up(16'h0);
    set    = LINE_SET_FIRST + random_below(48);
    x_tile = line_tile(set + 48) | 16'(random_below(2));
    line   = line_tile(set);

    // Tiles 2m and 2m+1, then tile X
    send_next_tile(line);
    send_tile(random_below(11), pair[0]);
    send_tile(random_below(11), pair[1]);
    send_next_tile(x_tile);
    send_full_tile(x_version);
    report(word);
    evict_dirty_line(line);
    report(word);
    free_before = int'(word[31:16]);

    // Rewrite of 2m+1, whose fill brings X's header
    x_header = header_of(x_version);
    note($sformatf("tile %0h: header %016h, segments %0d to %0d", x_tile, x_header, x_version.segments[0],
                   x_version.segments[FULL_SEGMENTS - 1]));
    arm_fault(line, 0, {4{x_header}});
    send_next_tile(line + 16'd1);
    send_tile(random_below(11), rewrite);
    wait_fault(1);

    // The old header of 2m+1 went with the error, so its chain stays allocated.
    // The scoreboard counts it as live under a key outside the tile IDs.
    versions[LEAKED_KEY + int'(pair[1].tile)].push_back(pair[1]);
    wait_core(SETTLE_CYCLES);
    report(word);
    free_after = int'(word[31:16]);
    note($sformatf("free segments %0d before the rewrite of %0h segments, %0d after", free_before,
                   rewrite.segment_count, free_after));
    if (free_after == free_before - rewrite.segment_count + FULL_SEGMENTS)
      fail($sformatf("free segments rose by the %0d of tile %0h: the install released the chain named by a header fill answered with SLVERR",
                     FULL_SEGMENTS, x_tile));
    else if (free_after != free_before - rewrite.segment_count)
      fail($sformatf("free segments %0d after the rewrite, expected %0d", free_after,
                     free_before - rewrite.segment_count));

    // 2m is invalid in the line, 2m+1 holds its new header, X is whole
    read_watched(line, 0, request);
    read_tile(rewrite);
    read_tile(x_version);

    // Enough full tiles for the free-ID cache to come round
    send_next_tile(16'h2000);
    for (int i = 0; i < FOLLOW_TILES; i++) begin
      while (decoder_queue.size() > QUEUED_TILES * TILE_QUADS) @(posedge dec_clk);
      send_full_tile(version);
    end
    report(word);
    note($sformatf("%0d tiles of %0d segments written after the install", FOLLOW_TILES, FULL_SEGMENTS));
    read_tile(x_version);
    report(word);
  endtask

  // --------------------------------------------------------------------------
  // fill_error_codes: header fills answered with EXOKAY and with DECERR
  // --------------------------------------------------------------------------
  // The block never asks for exclusive access, so EXOKAY is an error like
  // every response other than OKAY. Each fill brings the stored headers, so
  // a block that takes its code for OKAY serves both tiles of the line.
  task automatic test_fill_error_codes();
    bit [1:0]    codes [2];
    bit [15:0]   lines [2];
    tile_version version;
    read_request request;
    bit [63:0]   earlier;
    bit [63:0]   later;
    bit [63:0]   word;
    int          set;
    int          fill;

    codes[0] = RESP_EXOKAY;
    codes[1] = RESP_DECERR;
    power_up(16'h0);
    set = LINE_SET_FIRST + random_below(48);
    lines[0] = line_tile(set);
    lines[1] = line_tile(set + 48);

    foreach (lines[i]) begin
      send_next_tile(lines[i]);
      repeat (2) send_tile(random_below(11), version);
    end
    report(word);

    foreach (lines[i]) begin
      evict_dirty_line(lines[i]);
      report(earlier);
      note($sformatf("line of tiles %0h and %0h: fill answered with %s and the stored headers", lines[i],
                     lines[i] + 16'd1, response_name(codes[i])));
      arm_fault(lines[i], 1, '0, codes[i]);

      // Both tiles of the line, first and last segments
      read_watched(lines[i], 0, request);
      wait_fault(i + 1);
      read_watched(lines[i] + 16'd1, 0, request);
      read_watched(lines[i], versions[int'(lines[i])][$].segment_count - 1, request);
      read_watched(lines[i] + 16'd1, versions[int'(lines[i] + 16'd1)][$].segment_count - 1, request);
      report(later);
      check_errors_counted(earlier, later, 1, response_name(codes[i]));

      // Filled again once evicted, both tiles whole
      evict_clean_line(lines[i]);
      read_watched(lines[i], 0, request);
      fill = latest_fill(lines[i], request.done_cycle);
      if (fill >= 0 && fills[fill].error)
        fail($sformatf("line of tile %0h not filled again after eight other lines of its set", lines[i]));
      read_watched_tile(lines[i]);
      read_watched_tile(lines[i] + 16'd1);
    end
    report(word);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic finish_run();
    if (expected.size() > 0 && !expected[0].optional)
      fail($sformatf("%0d tiles sent but never stored", expected.size()));
    note($sformatf("%0d tiles stored, %0d responses checked, %0d watched, %0d reports, %0d fill errors injected, %0d errors",
                   tiles_completed, responses_done, watched_reads, reports_seen, faults_injected, error_count));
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
    if (!$value$plusargs("test=%s", test_name)) test_name = "fill_error_read";
    if (!$value$plusargs("seed=%d", test_seed)) test_seed = 1;
    seed_random(test_seed);
    #1;
    note($sformatf("test %s, seed %0d, core_clk %.3f ns", test_name, test_seed, core_period_ns));
    case (test_name)
      "fill_error_read":    test_fill_error_read();
      "fill_error_install": test_fill_error_install();
      "fill_error_codes":   test_fill_error_codes();
      default:              fail($sformatf("unknown test %s", test_name));
    endcase

    wait_decoder();
    wait_reads();
    wait_core(200);
    finish_run();
  end

endmodule
