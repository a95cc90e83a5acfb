// ============================================================================
// d1_lockstep_pair.sv  D1 and D0 side by side, compared
// ============================================================================

`timescale 1ns / 1ps

module d1_lockstep_pair (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          dec_clk,
  input  logic          dec_rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out,

  input  logic          vdec_valid,
  output logic          vdec_ready,
  input  logic          vdec_config,
  input  logic [63:0]   vdec_data,

  output logic          axi_awvalid,
  input  logic          axi_awready,
  output logic          axi_awid,
  output logic [31:0]   axi_awaddr,
  output logic [7:0]    axi_awlen,
  output logic          axi_wvalid,
  input  logic          axi_wready,
  output logic [255:0]  axi_wdata,
  output logic [31:0]   axi_wstrb,
  output logic          axi_wlast,
  input  logic          axi_bvalid,
  output logic          axi_bready,
  input  logic          axi_bid,
  input  logic [1:0]    axi_bresp,
  output logic          axi_arvalid,
  input  logic          axi_arready,
  output logic [4:0]    axi_arid,
  output logic [31:0]   axi_araddr,
  output logic [7:0]    axi_arlen,
  input  logic          axi_rvalid,
  output logic          axi_rready,
  input  logic [4:0]    axi_rid,
  input  logic [255:0]  axi_rdata,
  input  logic [1:0]    axi_rresp,
  input  logic          axi_rlast,

  input  logic          disp_req_valid,
  output logic          disp_req_ready,
  input  logic [15:0]   disp_req_tile,
  input  logic [2:0]    disp_req_segment,
  input  logic [7:0]    disp_req_tag,
  output logic          disp_rsp_valid,
  output logic [255:0]  disp_rsp_data,
  output logic [7:0]    disp_rsp_tag,
  output logic          disp_rsp_last,
  output logic          disp_rsp_final,
  output logic [13:0]   disp_rsp_head,
  output logic [2:0]    disp_rsp_status,
  input  logic          disp_rsp_credit
);

  // ==========================================================================
  // D0, which drives the bench
  // ==========================================================================

  d0_hoiho_ctw u_d0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .dec_clk          (dec_clk),
    .dec_rst_n        (dec_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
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
  // D1 on the same inputs
  // ==========================================================================

  logic [15:0]   d1_scan_out;
  logic          d1_vdec_ready;
  logic          d1_axi_awvalid;
  logic          d1_axi_awid;
  logic [31:0]   d1_axi_awaddr;
  logic [7:0]    d1_axi_awlen;
  logic          d1_axi_wvalid;
  logic [255:0]  d1_axi_wdata;
  logic [31:0]   d1_axi_wstrb;
  logic          d1_axi_wlast;
  logic          d1_axi_bready;
  logic          d1_axi_arvalid;
  logic [4:0]    d1_axi_arid;
  logic [31:0]   d1_axi_araddr;
  logic [7:0]    d1_axi_arlen;
  logic          d1_axi_rready;
  logic          d1_disp_req_ready;
  logic          d1_disp_rsp_valid;
  logic [255:0]  d1_disp_rsp_data;
  logic [7:0]    d1_disp_rsp_tag;
  logic          d1_disp_rsp_last;
  logic          d1_disp_rsp_final;
  logic [13:0]   d1_disp_rsp_head;
  logic [2:0]    d1_disp_rsp_status;

  hoiho_ctw u_d1 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .dec_clk          (dec_clk),
    .dec_rst_n        (dec_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (d1_scan_out),
    .vdec_valid       (vdec_valid),
    .vdec_ready       (d1_vdec_ready),
    .vdec_config      (vdec_config),
    .vdec_data        (vdec_data),
    .axi_awvalid      (d1_axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (d1_axi_awid),
    .axi_awaddr       (d1_axi_awaddr),
    .axi_awlen        (d1_axi_awlen),
    .axi_wvalid       (d1_axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (d1_axi_wdata),
    .axi_wstrb        (d1_axi_wstrb),
    .axi_wlast        (d1_axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (d1_axi_bready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (d1_axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (d1_axi_arid),
    .axi_araddr       (d1_axi_araddr),
    .axi_arlen        (d1_axi_arlen),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (d1_axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .disp_req_valid   (disp_req_valid),
    .disp_req_ready   (d1_disp_req_ready),
    .disp_req_tile    (disp_req_tile),
    .disp_req_segment (disp_req_segment),
    .disp_req_tag     (disp_req_tag),
    .disp_rsp_valid   (d1_disp_rsp_valid),
    .disp_rsp_data    (d1_disp_rsp_data),
    .disp_rsp_tag     (d1_disp_rsp_tag),
    .disp_rsp_last    (d1_disp_rsp_last),
    .disp_rsp_final   (d1_disp_rsp_final),
    .disp_rsp_head    (d1_disp_rsp_head),
    .disp_rsp_status  (d1_disp_rsp_status),
    .disp_rsp_credit  (disp_rsp_credit)
  );

  // ==========================================================================
  // Comparison
  // ==========================================================================

  localparam int          PRINT_LIMIT   = 10;
  localparam logic [31:0] REPORT_STROBE = 32'h0000_00FF;
  localparam int          DROP_LIMIT    = 255;
  localparam int          ERROR_LIMIT   = 127;

  longint core_cycles;
  longint dec_cycles;
  longint mismatches;
  longint unknown_in_d0;
  longint bench_errors;
  int     port_mismatches [string];
  int     port_unknowns [string];

  function automatic void count_mismatch(string port, string message);
    mismatches++;
    port_mismatches[port] = port_mismatches.exists(port) ? port_mismatches[port] + 1 : 1;
    if (mismatches <= PRINT_LIMIT) $display("[%0t] MISMATCH %s", $time, message);
  endfunction

  // Where D0 is unknown D1 may hold any value, but such a cycle is counted
  // and shown on its own. Every bit that D0 knows must match exactly.
  function automatic void compare_port(string port, string clock, longint cycle, int width,
                                       logic [255:0] d0_value, logic [255:0] d1_value);
    bit known_differs;

    if (d0_value === d1_value) return;
    known_differs = 0;
    for (int i = 0; i < width; i++) begin
      if (!$isunknown(d0_value[i]) && d0_value[i] !== d1_value[i]) known_differs = 1;
    end

    if (known_differs) begin
      count_mismatch(port, $sformatf("%s %s cycle %0d: D0 %0h D1 %0h", port, clock, cycle, d0_value, d1_value));
    end else begin
      unknown_in_d0++;
      port_unknowns[port] = port_unknowns.exists(port) ? port_unknowns[port] + 1 : 1;
      if (unknown_in_d0 <= PRINT_LIMIT)
        $display("[%0t] D0 UNKNOWN %s %s cycle %0d: D0 %0h D1 %0h", $time, port, clock, cycle, d0_value,
                 d1_value);
    end
  endfunction

  // ==========================================================================
  // Report beats on the W port
  // ==========================================================================

  // Both counts of D0 run from the last core reset and those of D1 from the
  // previous capture, so D1's field is D0's at this report less D0's at the
  // one before, while D0 is below saturation. The W data register is never
  // reset and loads only with a new beat, so it keeps the last report
  // through idle cycles and core resets.
  typedef struct {
    int  d0;
    int  previous;
    int  expected;
    bit  exact;
  } field_t;

  longint core_edges;
  longint tracked_edges;
  bit     last_wvalid;
  bit     last_wready;
  bit     report_held;
  bit     reset_seen;
  field_t drops;
  field_t errors;
  int     previous_drops;
  int     previous_errors;
  int     report_beats;
  int     exact_reports;
  int     saturated_drop_reports;
  int     saturated_error_reports;

  always @(posedge core_clk) core_edges++;

  function automatic field_t derive(int d0, int previous, int limit, string name);
    field_t field;
    field.d0       = d0;
    field.previous = previous;
    field.exact    = d0 < limit;
    field.expected = d0 - previous;
    if (d0 < previous) begin
      bench_errors++;
      $display("[%0t] ERROR D0's %s count fell from %0d to %0d without a core reset", $time, name, previous, d0);
    end
    return field;
  endfunction

  // Run once for each core_clk edge, before the first comparison after it.
  // The handshake flags are the previous cycle's, as the edge sampled them.
  function automatic void track_reports();
    bit new_beat;

    if (tracked_edges == core_edges) return;
    tracked_edges = core_edges;

    if (!core_rst_n) begin
      reset_seen = 1;
    end else if (reset_seen) begin
      reset_seen      = 0;
      previous_drops  = 0;
      previous_errors = 0;
    end

    new_beat = axi_wvalid === 1'b1 && (!last_wvalid || last_wready);
    if (new_beat) begin
      report_held = axi_wstrb === REPORT_STROBE;
      if (report_held) begin
        report_beats++;
        drops  = derive(int'(axi_wdata[55:48]), previous_drops, DROP_LIMIT, "drop");
        errors = derive(int'(axi_wdata[62:56]), previous_errors, ERROR_LIMIT, "error");
        if (drops.exact && errors.exact) exact_reports++;
        if (!drops.exact) saturated_drop_reports++;
        if (!errors.exact) saturated_error_reports++;
        previous_drops  = drops.d0;
        previous_errors = errors.d0;
      end
    end
    last_wvalid = axi_wvalid === 1'b1;
    last_wready = axi_wready === 1'b1;
  endfunction

  // A saturated count of D0 bounds D1's field from below only
  function automatic void compare_field(string name, string clock, longint cycle, field_t field, int d1_value,
                                        int limit);
    if (field.exact ? d1_value == field.expected : d1_value >= field.expected && d1_value <= limit) return;
    count_mismatch({"axi_wdata report ", name},
                   $sformatf("axi_wdata report %s %s cycle %0d: D0 %0d, previous report %0d, D1 %0d, expected %s%0d",
                             name, clock, cycle, field.d0, field.previous, d1_value, field.exact ? "" : "at least ",
                             field.expected));
  endfunction

  function automatic void compare_wdata(string clock, longint cycle);
    logic [255:0] d0_value;
    logic [255:0] d1_value;

    d0_value = axi_wdata;
    d1_value = d1_axi_wdata;
    if (report_held) begin
      compare_field("drops", clock, cycle, drops, int'(d1_value[55:48]), DROP_LIMIT);
      compare_field("errors", clock, cycle, errors, int'(d1_value[62:56]), ERROR_LIMIT);
      d1_value[62:48] = d0_value[62:48];
    end
    compare_port("axi_wdata", clock, cycle, 256, d0_value, d1_value);
  endfunction

  // Every output is read at the falling edge of each clock, where both
  // copies have settled from the rising edges before it.
  function automatic void compare_outputs(string clock, longint cycle);
    track_reports();
    compare_port("scan_out",        clock, cycle, 16,  scan_out,        d1_scan_out);
    compare_port("vdec_ready",      clock, cycle, 1,   vdec_ready,      d1_vdec_ready);
    compare_port("axi_awvalid",     clock, cycle, 1,   axi_awvalid,     d1_axi_awvalid);
    compare_port("axi_awid",        clock, cycle, 1,   axi_awid,        d1_axi_awid);
    compare_port("axi_awaddr",      clock, cycle, 32,  axi_awaddr,      d1_axi_awaddr);
    compare_port("axi_awlen",       clock, cycle, 8,   axi_awlen,       d1_axi_awlen);
    compare_port("axi_wvalid",      clock, cycle, 1,   axi_wvalid,      d1_axi_wvalid);
    compare_wdata(clock, cycle);
    compare_port("axi_wstrb",       clock, cycle, 32,  axi_wstrb,       d1_axi_wstrb);
    compare_port("axi_wlast",       clock, cycle, 1,   axi_wlast,       d1_axi_wlast);
    compare_port("axi_bready",      clock, cycle, 1,   axi_bready,      d1_axi_bready);
    compare_port("axi_arvalid",     clock, cycle, 1,   axi_arvalid,     d1_axi_arvalid);
    compare_port("axi_arid",        clock, cycle, 5,   axi_arid,        d1_axi_arid);
    compare_port("axi_araddr",      clock, cycle, 32,  axi_araddr,      d1_axi_araddr);
    compare_port("axi_arlen",       clock, cycle, 8,   axi_arlen,       d1_axi_arlen);
    compare_port("axi_rready",      clock, cycle, 1,   axi_rready,      d1_axi_rready);
    compare_port("disp_req_ready",  clock, cycle, 1,   disp_req_ready,  d1_disp_req_ready);
    compare_port("disp_rsp_valid",  clock, cycle, 1,   disp_rsp_valid,  d1_disp_rsp_valid);
    compare_port("disp_rsp_data",   clock, cycle, 256, disp_rsp_data,   d1_disp_rsp_data);
    compare_port("disp_rsp_tag",    clock, cycle, 8,   disp_rsp_tag,    d1_disp_rsp_tag);
    compare_port("disp_rsp_last",   clock, cycle, 1,   disp_rsp_last,   d1_disp_rsp_last);
    compare_port("disp_rsp_final",  clock, cycle, 1,   disp_rsp_final,  d1_disp_rsp_final);
    compare_port("disp_rsp_head",   clock, cycle, 14,  disp_rsp_head,   d1_disp_rsp_head);
    compare_port("disp_rsp_status", clock, cycle, 3,   disp_rsp_status, d1_disp_rsp_status);
  endfunction

  always @(negedge core_clk) begin
    core_cycles++;
    compare_outputs("core_clk", core_cycles);
  end

  always @(negedge dec_clk) begin
    dec_cycles++;
    compare_outputs("dec_clk", dec_cycles);
  end

  // ==========================================================================
  // Capture cases
  // ==========================================================================

  // Counted from D1's capture strobe and the error inputs of its
  // configuration unit, in the middle of each cycle. Only captures at which
  // D0's counts are below saturation are counted, since only there is the
  // capture cycle's split between two reports checked exactly.
  localparam int CASES = 4;

  string  case_names [CASES] = '{"none", "B", "R", "both"};
  int     capture_cases [CASES];
  int     saturated_captures;
  int     drops_before_capture;
  int     drops_after_capture;
  int     errors_before_capture;
  int     errors_after_capture;
  bit     capture_last;
  bit     drop_last;
  bit     error_last;

  logic   capture;
  logic   drop;
  logic   b_error;
  logic   r_error;

  assign capture = u_d1.u_config.report_capture;
  assign drop    = u_d1.u_config.take_word && u_d1.u_config.fifo_config && u_d1.u_config.packet_drop;
  assign b_error = u_d1.u_config.axi_error;
  assign r_error = u_d1.u_config.read_error;

  always @(negedge core_clk) begin
    if (u_d1.core_reset !== 1'b0) begin
      capture_last = 0;
      drop_last    = 0;
      error_last   = 0;
    end else begin
      if (capture === 1'b1) begin
        if (u_d0.u_config.drop_count < 8'(DROP_LIMIT) && u_d0.u_config.error_count < 7'(ERROR_LIMIT - 2)) begin
          capture_cases[2 * int'(r_error === 1'b1) + int'(b_error === 1'b1)]++;
          if (drop_last) drops_before_capture++;
          if (error_last) errors_before_capture++;
        end else begin
          saturated_captures++;
        end
      end
      if (capture_last && drop === 1'b1) drops_after_capture++;
      if (capture_last && (b_error === 1'b1 || r_error === 1'b1)) errors_after_capture++;
      capture_last = capture === 1'b1;
      drop_last    = drop === 1'b1;
      error_last   = b_error === 1'b1 || r_error === 1'b1;
    end
  end

  function automatic bit cases_hit();
    foreach (capture_cases[i]) if (capture_cases[i] == 0) return 0;
    return 1;
  endfunction

  function automatic string case_summary();
    string text;
    text = "capture cases";
    foreach (capture_cases[i]) text = {text, $sformatf(" %s %0d", case_names[i], capture_cases[i])};
    return text;
  endfunction

  function automatic void print_counts();
    foreach (port_mismatches[port]) $display("mismatches at %s: %0d cycles", port, port_mismatches[port]);
    foreach (port_unknowns[port]) $display("D0 unknown and D1 known at %s: %0d cycles", port, port_unknowns[port]);
    $display("report beats: %0d, %0d with both of D0's counts below saturation, %0d with D0's drop count saturated, %0d with its error count saturated",
             report_beats, exact_reports, saturated_drop_reports, saturated_error_reports);
    $display("%s, %0d captures with D0 saturated", case_summary(), saturated_captures);
    $display("around a capture: %0d drops in the cycle before, %0d in the cycle after, %0d cycles with errors before, %0d after",
             drops_before_capture, drops_after_capture, errors_before_capture, errors_after_capture);
  endfunction

endmodule
