// ============================================================================
// f0_lockstep_tb.sv  F0 against E0 on the same stimulus, by outcome
// ============================================================================

`timescale 1ns / 1ps

module f0_lockstep_tb;

  import ctw_ref_pkg::*;
  import ctw_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  localparam real DEC_PERIOD_NS = 1.25;
  localparam int  RESET_CYCLES  = 16;
  localparam int  INIT_CYCLES   = 2400;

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

  always @(negedge core_clk) core_cycle++;
  always @(negedge dec_clk) dec_cycle++;

  // ==========================================================================
  // Both designs
  // ==========================================================================

  logic         e0_vdec_valid;
  logic         e0_vdec_ready;
  logic         e0_vdec_config;
  logic [63:0]  e0_vdec_data;

  logic         e0_axi_awvalid;
  logic         e0_axi_awready;
  logic         e0_axi_awid;
  logic [31:0]  e0_axi_awaddr;
  logic [7:0]   e0_axi_awlen;
  logic         e0_axi_wvalid;
  logic         e0_axi_wready;
  logic [255:0] e0_axi_wdata;
  logic [31:0]  e0_axi_wstrb;
  logic         e0_axi_wlast;
  logic         e0_axi_bvalid;
  logic         e0_axi_bready;
  logic         e0_axi_bid;
  logic [1:0]   e0_axi_bresp;
  logic         e0_axi_arvalid;
  logic         e0_axi_arready;
  logic [4:0]   e0_axi_arid;
  logic [31:0]  e0_axi_araddr;
  logic [7:0]   e0_axi_arlen;
  logic         e0_axi_rvalid;
  logic         e0_axi_rready;
  logic [4:0]   e0_axi_rid;
  logic [255:0] e0_axi_rdata;
  logic [1:0]   e0_axi_rresp;
  logic         e0_axi_rlast;

  logic         e0_disp_req_valid;
  logic         e0_disp_req_ready;
  logic [15:0]  e0_disp_req_tile;
  logic [2:0]   e0_disp_req_segment;
  logic [7:0]   e0_disp_req_tag;
  logic         e0_disp_rsp_valid;
  logic [255:0] e0_disp_rsp_data;
  logic [7:0]   e0_disp_rsp_tag;
  logic         e0_disp_rsp_last;
  logic         e0_disp_rsp_final;
  logic [13:0]  e0_disp_rsp_head;
  logic [2:0]   e0_disp_rsp_status;
  logic         e0_disp_rsp_credit;

  logic [15:0]  e0_scan_out;

  logic         f0_vdec_valid;
  logic         f0_vdec_ready;
  logic         f0_vdec_config;
  logic [63:0]  f0_vdec_data;

  logic         f0_axi_awvalid;
  logic         f0_axi_awready;
  logic         f0_axi_awid;
  logic [31:0]  f0_axi_awaddr;
  logic [7:0]   f0_axi_awlen;
  logic         f0_axi_wvalid;
  logic         f0_axi_wready;
  logic [255:0] f0_axi_wdata;
  logic [31:0]  f0_axi_wstrb;
  logic         f0_axi_wlast;
  logic         f0_axi_bvalid;
  logic         f0_axi_bready;
  logic         f0_axi_bid;
  logic [1:0]   f0_axi_bresp;
  logic         f0_axi_arvalid;
  logic         f0_axi_arready;
  logic [4:0]   f0_axi_arid;
  logic [31:0]  f0_axi_araddr;
  logic [7:0]   f0_axi_arlen;
  logic         f0_axi_rvalid;
  logic         f0_axi_rready;
  logic [4:0]   f0_axi_rid;
  logic [255:0] f0_axi_rdata;
  logic [1:0]   f0_axi_rresp;
  logic         f0_axi_rlast;

  logic         f0_disp_req_valid;
  logic         f0_disp_req_ready;
  logic [15:0]  f0_disp_req_tile;
  logic [2:0]   f0_disp_req_segment;
  logic [7:0]   f0_disp_req_tag;
  logic         f0_disp_rsp_valid;
  logic [255:0] f0_disp_rsp_data;
  logic [7:0]   f0_disp_rsp_tag;
  logic         f0_disp_rsp_last;
  logic         f0_disp_rsp_final;
  logic [13:0]  f0_disp_rsp_head;
  logic [2:0]   f0_disp_rsp_status;
  logic         f0_disp_rsp_credit;

  logic [15:0]  f0_scan_out;

  e0_hoiho_ctw u_e0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .dec_clk          (dec_clk),
    .dec_rst_n        (dec_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'h0),
    .scan_out         (e0_scan_out),
    .vdec_valid       (e0_vdec_valid),
    .vdec_ready       (e0_vdec_ready),
    .vdec_config      (e0_vdec_config),
    .vdec_data        (e0_vdec_data),
    .axi_awvalid      (e0_axi_awvalid),
    .axi_awready      (e0_axi_awready),
    .axi_awid         (e0_axi_awid),
    .axi_awaddr       (e0_axi_awaddr),
    .axi_awlen        (e0_axi_awlen),
    .axi_wvalid       (e0_axi_wvalid),
    .axi_wready       (e0_axi_wready),
    .axi_wdata        (e0_axi_wdata),
    .axi_wstrb        (e0_axi_wstrb),
    .axi_wlast        (e0_axi_wlast),
    .axi_bvalid       (e0_axi_bvalid),
    .axi_bready       (e0_axi_bready),
    .axi_bid          (e0_axi_bid),
    .axi_bresp        (e0_axi_bresp),
    .axi_arvalid      (e0_axi_arvalid),
    .axi_arready      (e0_axi_arready),
    .axi_arid         (e0_axi_arid),
    .axi_araddr       (e0_axi_araddr),
    .axi_arlen        (e0_axi_arlen),
    .axi_rvalid       (e0_axi_rvalid),
    .axi_rready       (e0_axi_rready),
    .axi_rid          (e0_axi_rid),
    .axi_rdata        (e0_axi_rdata),
    .axi_rresp        (e0_axi_rresp),
    .axi_rlast        (e0_axi_rlast),
    .disp_req_valid   (e0_disp_req_valid),
    .disp_req_ready   (e0_disp_req_ready),
    .disp_req_tile    (e0_disp_req_tile),
    .disp_req_segment (e0_disp_req_segment),
    .disp_req_tag     (e0_disp_req_tag),
    .disp_rsp_valid   (e0_disp_rsp_valid),
    .disp_rsp_data    (e0_disp_rsp_data),
    .disp_rsp_tag     (e0_disp_rsp_tag),
    .disp_rsp_last    (e0_disp_rsp_last),
    .disp_rsp_final   (e0_disp_rsp_final),
    .disp_rsp_head    (e0_disp_rsp_head),
    .disp_rsp_status  (e0_disp_rsp_status),
    .disp_rsp_credit  (e0_disp_rsp_credit)
  );

  hoiho_ctw u_f0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .dec_clk          (dec_clk),
    .dec_rst_n        (dec_rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (16'h0),
    .scan_out         (f0_scan_out),
    .vdec_valid       (f0_vdec_valid),
    .vdec_ready       (f0_vdec_ready),
    .vdec_config      (f0_vdec_config),
    .vdec_data        (f0_vdec_data),
    .axi_awvalid      (f0_axi_awvalid),
    .axi_awready      (f0_axi_awready),
    .axi_awid         (f0_axi_awid),
    .axi_awaddr       (f0_axi_awaddr),
    .axi_awlen        (f0_axi_awlen),
    .axi_wvalid       (f0_axi_wvalid),
    .axi_wready       (f0_axi_wready),
    .axi_wdata        (f0_axi_wdata),
    .axi_wstrb        (f0_axi_wstrb),
    .axi_wlast        (f0_axi_wlast),
    .axi_bvalid       (f0_axi_bvalid),
    .axi_bready       (f0_axi_bready),
    .axi_bid          (f0_axi_bid),
    .axi_bresp        (f0_axi_bresp),
    .axi_arvalid      (f0_axi_arvalid),
    .axi_arready      (f0_axi_arready),
    .axi_arid         (f0_axi_arid),
    .axi_araddr       (f0_axi_araddr),
    .axi_arlen        (f0_axi_arlen),
    .axi_rvalid       (f0_axi_rvalid),
    .axi_rready       (f0_axi_rready),
    .axi_rid          (f0_axi_rid),
    .axi_rdata        (f0_axi_rdata),
    .axi_rresp        (f0_axi_rresp),
    .axi_rlast        (f0_axi_rlast),
    .disp_req_valid   (f0_disp_req_valid),
    .disp_req_ready   (f0_disp_req_ready),
    .disp_req_tile    (f0_disp_req_tile),
    .disp_req_segment (f0_disp_req_segment),
    .disp_req_tag     (f0_disp_req_tag),
    .disp_rsp_valid   (f0_disp_rsp_valid),
    .disp_rsp_data    (f0_disp_rsp_data),
    .disp_rsp_tag     (f0_disp_rsp_tag),
    .disp_rsp_last    (f0_disp_rsp_last),
    .disp_rsp_final   (f0_disp_rsp_final),
    .disp_rsp_head    (f0_disp_rsp_head),
    .disp_rsp_status  (f0_disp_rsp_status),
    .disp_rsp_credit  (f0_disp_rsp_credit)
  );

  f0_lockstep_port e0_port (
    .dec_clk     (dec_clk),
    .dec_rst_n   (dec_rst_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .vdec_valid  (e0_vdec_valid),
    .vdec_ready  (e0_vdec_ready),
    .vdec_config (e0_vdec_config),
    .vdec_data   (e0_vdec_data),
    .req_valid   (e0_disp_req_valid),
    .req_ready   (e0_disp_req_ready),
    .req_tile    (e0_disp_req_tile),
    .req_segment (e0_disp_req_segment),
    .req_tag     (e0_disp_req_tag),
    .rsp_valid   (e0_disp_rsp_valid),
    .rsp_data    (e0_disp_rsp_data),
    .rsp_tag     (e0_disp_rsp_tag),
    .rsp_last    (e0_disp_rsp_last),
    .rsp_final   (e0_disp_rsp_final),
    .rsp_head    (e0_disp_rsp_head),
    .rsp_status  (e0_disp_rsp_status),
    .rsp_credit  (e0_disp_rsp_credit)
  );

  d1_lockstep_memory e0_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awvalid (e0_axi_awvalid),
    .awready (e0_axi_awready),
    .awid    (e0_axi_awid),
    .awaddr  (e0_axi_awaddr),
    .awlen   (e0_axi_awlen),
    .wvalid  (e0_axi_wvalid),
    .wready  (e0_axi_wready),
    .wdata   (e0_axi_wdata),
    .wstrb   (e0_axi_wstrb),
    .wlast   (e0_axi_wlast),
    .bvalid  (e0_axi_bvalid),
    .bready  (e0_axi_bready),
    .bid     (e0_axi_bid),
    .bresp   (e0_axi_bresp),
    .arvalid (e0_axi_arvalid),
    .arready (e0_axi_arready),
    .arid    (e0_axi_arid),
    .araddr  (e0_axi_araddr),
    .arlen   (e0_axi_arlen),
    .rvalid  (e0_axi_rvalid),
    .rready  (e0_axi_rready),
    .rid     (e0_axi_rid),
    .rdata   (e0_axi_rdata),
    .rresp   (e0_axi_rresp),
    .rlast   (e0_axi_rlast)
  );

  // Report beats, taken at the W handshake
  bit [63:0] e0_reports [$];

  always @(posedge core_clk) begin
    if (e0_axi_wvalid === 1'b1 && e0_axi_wready === 1'b1 && e0_axi_wstrb === 32'h0000_00FF)
      e0_reports.push_back(e0_axi_wdata[63:0]);
  end

  f0_lockstep_port f0_port (
    .dec_clk     (dec_clk),
    .dec_rst_n   (dec_rst_n),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .vdec_valid  (f0_vdec_valid),
    .vdec_ready  (f0_vdec_ready),
    .vdec_config (f0_vdec_config),
    .vdec_data   (f0_vdec_data),
    .req_valid   (f0_disp_req_valid),
    .req_ready   (f0_disp_req_ready),
    .req_tile    (f0_disp_req_tile),
    .req_segment (f0_disp_req_segment),
    .req_tag     (f0_disp_req_tag),
    .rsp_valid   (f0_disp_rsp_valid),
    .rsp_data    (f0_disp_rsp_data),
    .rsp_tag     (f0_disp_rsp_tag),
    .rsp_last    (f0_disp_rsp_last),
    .rsp_final   (f0_disp_rsp_final),
    .rsp_head    (f0_disp_rsp_head),
    .rsp_status  (f0_disp_rsp_status),
    .rsp_credit  (f0_disp_rsp_credit)
  );

  d1_lockstep_memory f0_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .awvalid (f0_axi_awvalid),
    .awready (f0_axi_awready),
    .awid    (f0_axi_awid),
    .awaddr  (f0_axi_awaddr),
    .awlen   (f0_axi_awlen),
    .wvalid  (f0_axi_wvalid),
    .wready  (f0_axi_wready),
    .wdata   (f0_axi_wdata),
    .wstrb   (f0_axi_wstrb),
    .wlast   (f0_axi_wlast),
    .bvalid  (f0_axi_bvalid),
    .bready  (f0_axi_bready),
    .bid     (f0_axi_bid),
    .bresp   (f0_axi_bresp),
    .arvalid (f0_axi_arvalid),
    .arready (f0_axi_arready),
    .arid    (f0_axi_arid),
    .araddr  (f0_axi_araddr),
    .arlen   (f0_axi_arlen),
    .rvalid  (f0_axi_rvalid),
    .rready  (f0_axi_rready),
    .rid     (f0_axi_rid),
    .rdata   (f0_axi_rdata),
    .rresp   (f0_axi_rresp),
    .rlast   (f0_axi_rlast)
  );

  // Report beats, taken at the W handshake
  bit [63:0] f0_reports [$];

  always @(posedge core_clk) begin
    if (f0_axi_wvalid === 1'b1 && f0_axi_wready === 1'b1 && f0_axi_wstrb === 32'h0000_00FF)
      f0_reports.push_back(f0_axi_wdata[63:0]);
  end

  // ==========================================================================
  // Expected state
  // ==========================================================================

  // The stimulus knows each tile's segment count from the reference packer.
  // A tile cut by a decoder reset may or may not be stored, so its IDs are
  // in doubt until they are written again.
  localparam int PRINT_LIMIT = 10;

  int        latest [int];
  bit        doubt [int];
  bit        stable [int];
  int        installed_low;
  int        installed_high;
  int        replaced_segments;
  longint    mismatches;
  int        reports_compared;
  int        responses_compared;
  int        resets_applied;

  function automatic void mismatch(string message);
    mismatches++;
    if (mismatches <= PRINT_LIMIT) $display("[%0t] MISMATCH %s", $time, message);
  endfunction

  function automatic int live_low();
    int total;
    total = 0;
    foreach (latest[tile]) if (!doubt.exists(tile)) total += latest[tile];
    return total;
  endfunction

  function automatic int doubt_segments();
    int total;
    total = 0;
    foreach (doubt[tile]) total += 8;
    return total;
  endfunction

  function automatic void clear_state();
    latest.delete();
    doubt.delete();
    stable.delete();
    installed_low     = 0;
    installed_high    = 0;
    replaced_segments = 0;
  endfunction

  // ==========================================================================
  // Script
  // ==========================================================================

  bit [7:0]  pool_base_value;
  bit [12:0] header_base_value;
  bit [26:0] report_beat;
  int        report_count;

  function automatic decoder_word_t packet_word(bit [3:0] opcode, bit [59:0] operand);
    decoder_word_t word;
    word             = '0;
    word.config_flag = 1'b1;
    word.data        = {opcode, operand};
    return word;
  endfunction

  function automatic void push_word(decoder_word_t word);
    e0_port.words.push_back(word);
    f0_port.words.push_back(word);
  endfunction

  function automatic void push_request(bit [15:0] tile, int segment);
    e0_port.requests.push_back('{tile, 3'(segment)});
    f0_port.requests.push_back('{tile, 3'(segment)});
  endfunction

  function automatic void push_configuration();
    push_word(packet_word(OP_POOL_BASE, 60'(pool_base_value)));
    push_word(packet_word(OP_HEADER_BASE, 60'(header_base_value)));
    push_word(packet_word(OP_REPORT_ADDR, 60'(report_beat)));
  endfunction

  function automatic void push_tile(bit [15:0] tile, int noise_bits);
    tile_data      data;
    decoder_word_t word;
    data = new();
    make_tile(data, random_word(), noise_bits);
    pack_tile(data);
    for (int n = 0; n < TILE_QUADS; n++) begin
      word            = '0;
      word.data       = data.quads[n];
      word.tile_first = n == 0;
      word.tile_last  = n == TILE_QUADS - 1;
      push_word(word);
    end
    if (latest.exists(int'(tile))) replaced_segments += doubt.exists(int'(tile)) ? 8 : latest[int'(tile)];
    latest[int'(tile)] = data.segments;
    doubt.delete(int'(tile));
    stable.delete(int'(tile));
    installed_low++;
    installed_high++;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  // Responses are compared by request, which is per tag and in order. The
  // head segment ID follows the allocation, which release timing can move,
  // so it is held to one value per tile version within each design instead.
  int        head_seen [2][int];
  int        version_of [int];
  int        compared_up_to;

  function automatic void compare_responses();
    int count;
    count = e0_port.requests.size();
    for (int i = compared_up_to; i < count; i++) begin
      if (!e0_port.responses.exists(i) || !f0_port.responses.exists(i)) break;
      if (!e0_port.responses[i].done || !f0_port.responses[i].done) break;
      if (e0_port.responses[i].status != f0_port.responses[i].status ||
          e0_port.responses[i].final_flag != f0_port.responses[i].final_flag ||
          e0_port.responses[i].beats != f0_port.responses[i].beats)
        mismatch($sformatf("request %0d (tile %0h segment %0d): E0 status %0d final %0d beats %0d, F0 status %0d final %0d beats %0d",
                           i, e0_port.requests[i].tile, e0_port.requests[i].segment, e0_port.responses[i].status,
                           e0_port.responses[i].final_flag, e0_port.responses[i].beats, f0_port.responses[i].status,
                           f0_port.responses[i].final_flag, f0_port.responses[i].beats));
      else if (e0_port.responses[i].data != f0_port.responses[i].data)
        mismatch($sformatf("request %0d (tile %0h segment %0d): data differs", i, e0_port.requests[i].tile,
                           e0_port.requests[i].segment));
      if (e0_port.responses[i].status == STATUS_NO_TILE &&
          (e0_port.responses[i].head != 0 || f0_port.responses[i].head != 0))
        mismatch($sformatf("request %0d: NO_TILE with head %0d and %0d", i, e0_port.responses[i].head,
                           f0_port.responses[i].head));
      if (e0_port.responses[i].status != STATUS_NO_TILE && version_of.exists(i)) begin
        int key;
        key = version_of[i];
        if (!head_seen[0].exists(key)) head_seen[0][key] = e0_port.responses[i].head;
        if (!head_seen[1].exists(key)) head_seen[1][key] = f0_port.responses[i].head;
        if (head_seen[0][key] != e0_port.responses[i].head || head_seen[1][key] != f0_port.responses[i].head)
          mismatch($sformatf("request %0d: head changed within one tile version", i));
      end
      responses_compared++;
      compared_up_to = i + 1;
    end
  endfunction

  always @(negedge core_clk) compare_responses();

  // Installed, lost, dropped, errors and bit 63 must match the stimulus in
  // both designs. The free count lies between the count after the pending
  // frees and that count less every segment replaced since the last drained
  // report. With drained set, no free may be pending.
  function automatic void check_report(string name, bit [63:0] word, bit drained);
    int free_high;
    int free_low;
    free_high = POOL_SEGMENTS - live_low();
    free_low  = POOL_SEGMENTS - live_low() - doubt_segments() - (drained ? 0 : replaced_segments);
    if (int'(word[15:0]) < (installed_low & 16'hFFFF) || int'(word[15:0]) > (installed_high & 16'hFFFF))
      mismatch($sformatf("%s report %0d: installed %0d, expected %0d to %0d", name, report_count, word[15:0],
                         installed_low, installed_high));
    if (int'(word[31:16]) < free_low || int'(word[31:16]) > free_high)
      mismatch($sformatf("%s report %0d: free %0d, expected %0d to %0d", name, report_count, word[31:16], free_low,
                         free_high));
    if (word[63:32] != 0)
      mismatch($sformatf("%s report %0d: lost, dropped, errors or parity flag set in %016h", name, report_count, word));
  endfunction

  task automatic report_both(bit drained, int limit_cycles = 200000);
    int waited;
    push_word(packet_word(OP_REPORT, '0));
    waited = 0;
    while (e0_reports.size() == 0 || f0_reports.size() == 0) begin
      @(posedge core_clk);
      if (++waited > limit_cycles) begin
        mismatch($sformatf("report %0d never written: E0 %0d, F0 %0d", report_count, e0_reports.size(),
                           f0_reports.size()));
        return;
      end
    end
    check_report("E0", e0_reports.pop_front(), drained);
    check_report("F0", f0_reports.pop_front(), drained);
    reports_compared++;
    report_count++;
    if (drained) replaced_segments = 0;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int        half_tiles     = 16;
  int        read_window    = 4;
  int        full_pct       = 30;
  int        reset_pct      = 0;
  bit [15:0] tile_base;

  task automatic wait_words(int limit_cycles = 400000);
    int waited;
    waited = 0;
    while (e0_port.words.size() > 0 || f0_port.words.size() > 0) begin
      @(posedge core_clk);
      if (++waited > limit_cycles) begin
        mismatch($sformatf("decoder words never taken: E0 %0d, F0 %0d left", e0_port.words.size(),
                           f0_port.words.size()));
        return;
      end
    end
  endtask

  function automatic int pending_requests();
    int e0_left;
    int f0_left;
    e0_left = e0_port.requests.size() - e0_port.next_request;
    f0_left = f0_port.requests.size() - f0_port.next_request;
    return e0_left > f0_left ? e0_left : f0_left;
  endfunction

  // Reads of stable tiles of the half that is not written, a stray tile
  // now and then, and segments past a tile's end
  function automatic void push_read();
    int stable_tiles [$];
    int tile;
    int segment;
    foreach (stable[t]) stable_tiles.push_back(t);
    if (stable_tiles.size() == 0 || chance(3)) begin
      push_request(16'(tile_base + 16'h4000 + random_below(1000)), random_below(8));
      return;
    end
    tile    = stable_tiles[random_below(stable_tiles.size())];
    segment = chance(10) ? random_below(8) : random_below(latest[tile]);
    version_of[e0_port.requests.size()] = tile * 4096 + report_count;
    push_request(16'(tile), segment);
  endfunction

  task automatic wait_responses(int limit_cycles = 400000);
    int waited;
    waited = 0;
    while (compared_up_to < e0_port.requests.size()) begin
      @(posedge core_clk);
      if (++waited > limit_cycles) begin
        mismatch($sformatf("responses missing: %0d of %0d compared", compared_up_to, e0_port.requests.size()));
        return;
      end
    end
  endtask

  // A core reset alone leaves the decoder's quad counter running, so each
  // port finishes the tile that it is in and drops everything after it
  function automatic void keep_current_tile(ref decoder_word_t words [$]);
    for (int i = 1; i < words.size(); i++) begin
      if (words[i].tile_first) begin
        while (words.size() > i) void'(words.pop_back());
        break;
      end
    end
    for (int i = words.size() - 1; i >= 0; i--) if (words[i].config_flag) words.delete(i);
  endfunction

  task automatic pulse_reset(bit core, bit decoder_side);
    note($sformatf("%s reset", core && decoder_side ? "core and decoder" : core ? "core" : "decoder"));
    if (core) core_rst_n = 1'b0;
    if (decoder_side) dec_rst_n = 1'b0;
    if (decoder_side) begin
      e0_port.words.delete();
      f0_port.words.delete();
    end else begin
      keep_current_tile(e0_port.words);
      keep_current_tile(f0_port.words);
    end
    #(reset_ns);
    if (core) begin
      e0_reports.delete();
      f0_reports.delete();
      e0_port.core_reset_seen();
      f0_port.core_reset_seen();
      compared_up_to = 0;
      version_of.delete();
      head_seen[0].delete();
      head_seen[1].delete();
      clear_state();
    end else begin
      foreach (latest[tile]) if (!stable.exists(tile)) doubt[tile] = 1;
    end
    core_rst_n = 1'b1;
    dec_rst_n  = 1'b1;
    resets_applied++;
    if (core) begin
      wait_core(INIT_CYCLES);
      push_configuration();
    end
  endtask

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // One half is written while the other is read. A REPORT then makes the
  // written half stable in both designs, and a second one after the reads
  // drain must show every free done.
  task automatic phase(int index);
    int half;
    int reset_at;
    half     = index % 2;
    reset_at = chance(reset_pct) ? random_below(half_tiles) : -1;
    push_word(packet_word(OP_NEXT_TILE, 60'(tile_base + 16'(half * half_tiles))));
    for (int i = 0; i < half_tiles; i++) begin
      bit [15:0] tile;
      tile = tile_base + 16'(half * half_tiles + i);
      push_tile(tile, chance(full_pct) ? 10 : random_below(11));
      while (e0_port.words.size() > 2 * TILE_QUADS || f0_port.words.size() > 2 * TILE_QUADS) begin
        @(posedge core_clk);
        if (pending_requests() < read_window) push_read();
      end
      if (i == reset_at) begin
        wait_core(random_below(1500));
        if (chance(50)) begin
          pulse_reset(1'b1, chance(30));
          return;
        end
        pulse_reset(1'b0, 1'b1);
        installed_low -= i + 1;
        push_word(packet_word(OP_NEXT_TILE, 60'(tile)));
        push_tile(tile, random_below(11));
      end
    end
    while (e0_port.words.size() > 0 || f0_port.words.size() > 0) begin
      @(posedge core_clk);
      if (pending_requests() < read_window) push_read();
    end
    report_both(1'b0);
    for (int i = 0; i < half_tiles; i++) stable[int'(tile_base + 16'(half * half_tiles + i))] = 1;
    foreach (doubt[tile]) stable.delete(tile);
    wait_responses();
    wait_core(600);
    report_both(1'b1);
  endtask

  task automatic power_up();
    pool_base_value   = 8'(8'h10 + random_below(8'h60));
    header_base_value = 13'(13'h1000 + random_below(13'h800));
    report_beat       = {4'hF, 23'(random_below(1 << 23))};
    tile_base         = 16'(random_below(30000));
    core_rst_n = 1'b0;
    dec_rst_n  = 1'b0;
    #(reset_ns);
    core_rst_n = 1'b1;
    dec_rst_n  = 1'b1;
    wait_core(INIT_CYCLES);
    push_configuration();
  endtask

  task automatic set_memories(int stall_pct, int latency_min, int latency_max, int b_max);
    e0_memory.aw_stall_pct = stall_pct;
    f0_memory.aw_stall_pct = stall_pct;
    e0_memory.w_stall_pct  = stall_pct;
    f0_memory.w_stall_pct  = stall_pct;
    e0_memory.ar_stall_pct = stall_pct;
    f0_memory.ar_stall_pct = stall_pct;
    e0_memory.r_gap_pct    = stall_pct;
    f0_memory.r_gap_pct    = stall_pct;
    e0_memory.read_latency_min = latency_min;
    f0_memory.read_latency_min = latency_min;
    e0_memory.read_latency_max = latency_max;
    f0_memory.read_latency_max = latency_max;
    e0_memory.b_latency_max = b_max;
    f0_memory.b_latency_max = b_max;
    e0_memory.probe_pct = 0;
    f0_memory.probe_pct = 0;
    e0_memory.b_error_per_mille = 0;
    f0_memory.b_error_per_mille = 0;
    e0_memory.r_error_per_mille = 0;
    f0_memory.r_error_per_mille = 0;
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  string test_name;
  int    test_seed;

  task automatic finish_run();
    bit passed;
    passed = mismatches == 0 && e0_port.protocol_errors == 0 && f0_port.protocol_errors == 0 &&
             responses_compared > 0 && reports_compared > 0;
    $display("LOCKSTEP %s %s seed %0d: %0d responses and %0d report pairs compared, %0d mismatches, %0d resets, %0d segment bursts in F0",
             passed ? "PASS" : "FAIL", test_name, test_seed, responses_compared, reports_compared, mismatches,
             resets_applied, f0_memory.total_segment_bursts);
    if (!passed) $error("lockstep run %s failed", test_name);
    $finish;
  endtask

  initial begin
    wait (mismatches >= 50);
    finish_run();
  end

  initial begin
    #(8_000_000.0);
    mismatch("watchdog: still running after 8 ms");
    finish_run();
  end

  initial begin
    int phases;
    if (!$value$plusargs("test=%s", test_name)) test_name = "locked_style";
    if (!$value$plusargs("seed=%d", test_seed)) test_seed = 1;
    seed_random(test_seed);
    #0.1;
    note($sformatf("test %s, seed %0d, core_clk %.3f ns", test_name, test_seed, core_period_ns));
    case (test_name)
      "locked_style": begin
        set_memories(0, 440, 520, 8);
        read_window = 16;
        phases      = 8;
      end
      "random": begin
        set_memories(random_below(30), 2 + random_below(40), 100 + random_below(500), random_below(300));
        e0_port.credit_stall_pct = random_below(60);
        f0_port.credit_stall_pct = e0_port.credit_stall_pct;
        read_window = 2 + random_below(20);
        reset_pct   = 60;
        phases      = 10;
      end
      "wrap": begin
        set_memories(5, 20, 200, 40);
        half_tiles  = 64;
        full_pct    = 100;
        read_window = 2;
        phases      = 36;
      end
      default: begin
        mismatch($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    power_up();
    for (int i = 0; i < phases; i++) phase(i);
    wait_responses();
    if (test_name == "wrap" && f0_memory.total_segment_bursts <= POOL_SEGMENTS)
      mismatch($sformatf("pool never wrapped: %0d segment bursts", f0_memory.total_segment_bursts));
    finish_run();
  end

endmodule
