// ============================================================================
// d0_lockstep_pair.sv  D0 and C0 side by side, compared
// ============================================================================

`timescale 1ns / 1ps

module d0_lockstep_pair (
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

  hoiho_ctw u_d0 (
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
  // C0 on the same inputs
  // ==========================================================================

  logic [15:0]   c0_scan_out;
  logic          c0_vdec_ready;
  logic          c0_axi_awvalid;
  logic          c0_axi_awid;
  logic [31:0]   c0_axi_awaddr;
  logic [7:0]    c0_axi_awlen;
  logic          c0_axi_wvalid;
  logic [255:0]  c0_axi_wdata;
  logic [31:0]   c0_axi_wstrb;
  logic          c0_axi_wlast;
  logic          c0_axi_bready;
  logic          c0_axi_arvalid;
  logic [4:0]    c0_axi_arid;
  logic [31:0]   c0_axi_araddr;
  logic [7:0]    c0_axi_arlen;
  logic          c0_axi_rready;
  logic          c0_disp_req_ready;
  logic          c0_disp_rsp_valid;
  logic [255:0]  c0_disp_rsp_data;
  logic [7:0]    c0_disp_rsp_tag;
  logic          c0_disp_rsp_last;
  logic          c0_disp_rsp_final;
  logic [13:0]   c0_disp_rsp_head;
  logic [2:0]    c0_disp_rsp_status;

  c0_hoiho_ctw u_c0 (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .dec_clk          (dec_clk),
    .dec_rst_n        (dec_rst_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (c0_scan_out),
    .vdec_valid       (vdec_valid),
    .vdec_ready       (c0_vdec_ready),
    .vdec_config      (vdec_config),
    .vdec_data        (vdec_data),
    .axi_awvalid      (c0_axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awid         (c0_axi_awid),
    .axi_awaddr       (c0_axi_awaddr),
    .axi_awlen        (c0_axi_awlen),
    .axi_wvalid       (c0_axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (c0_axi_wdata),
    .axi_wstrb        (c0_axi_wstrb),
    .axi_wlast        (c0_axi_wlast),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (c0_axi_bready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (c0_axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_arid         (c0_axi_arid),
    .axi_araddr       (c0_axi_araddr),
    .axi_arlen        (c0_axi_arlen),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (c0_axi_rready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .disp_req_valid   (disp_req_valid),
    .disp_req_ready   (c0_disp_req_ready),
    .disp_req_tile    (disp_req_tile),
    .disp_req_segment (disp_req_segment),
    .disp_req_tag     (disp_req_tag),
    .disp_rsp_valid   (c0_disp_rsp_valid),
    .disp_rsp_data    (c0_disp_rsp_data),
    .disp_rsp_tag     (c0_disp_rsp_tag),
    .disp_rsp_last    (c0_disp_rsp_last),
    .disp_rsp_final   (c0_disp_rsp_final),
    .disp_rsp_head    (c0_disp_rsp_head),
    .disp_rsp_status  (c0_disp_rsp_status),
    .disp_rsp_credit  (disp_rsp_credit)
  );

  // ==========================================================================
  // Comparison
  // ==========================================================================

  localparam int PRINT_LIMIT = 10;

  longint core_cycles;
  longint dec_cycles;
  longint mismatches;
  longint unknown_in_c0;
  int     port_mismatches [string];
  int     port_unknowns [string];

  // Where C0 is unknown D0 may hold any value, but such a cycle is counted
  // and shown on its own. Every bit that C0 knows must match exactly.
  function automatic void compare_port(string port, string clock, longint cycle, int width,
                                       logic [255:0] c0_value, logic [255:0] d0_value);
    bit known_differs;

    if (c0_value === d0_value) return;
    known_differs = 0;
    for (int i = 0; i < width; i++) begin
      if (!$isunknown(c0_value[i]) && c0_value[i] !== d0_value[i]) known_differs = 1;
    end

    if (known_differs) begin
      mismatches++;
      port_mismatches[port] = port_mismatches.exists(port) ? port_mismatches[port] + 1 : 1;
      if (mismatches <= PRINT_LIMIT)
        $display("[%0t] MISMATCH %s %s cycle %0d: C0 %0h D0 %0h", $time, port, clock, cycle, c0_value, d0_value);
    end else begin
      unknown_in_c0++;
      port_unknowns[port] = port_unknowns.exists(port) ? port_unknowns[port] + 1 : 1;
      if (unknown_in_c0 <= PRINT_LIMIT)
        $display("[%0t] C0 UNKNOWN %s %s cycle %0d: C0 %0h D0 %0h", $time, port, clock, cycle, c0_value,
                 d0_value);
    end
  endfunction

  // Every output is read at the falling edge of each clock, where both
  // copies have settled from the rising edges before it.
  function automatic void compare_outputs(string clock, longint cycle);
    compare_port("scan_out",        clock, cycle, 16,  c0_scan_out,        scan_out);
    compare_port("vdec_ready",      clock, cycle, 1,   c0_vdec_ready,      vdec_ready);
    compare_port("axi_awvalid",     clock, cycle, 1,   c0_axi_awvalid,     axi_awvalid);
    compare_port("axi_awid",        clock, cycle, 1,   c0_axi_awid,        axi_awid);
    compare_port("axi_awaddr",      clock, cycle, 32,  c0_axi_awaddr,      axi_awaddr);
    compare_port("axi_awlen",       clock, cycle, 8,   c0_axi_awlen,       axi_awlen);
    compare_port("axi_wvalid",      clock, cycle, 1,   c0_axi_wvalid,      axi_wvalid);
    compare_port("axi_wdata",       clock, cycle, 256, c0_axi_wdata,       axi_wdata);
    compare_port("axi_wstrb",       clock, cycle, 32,  c0_axi_wstrb,       axi_wstrb);
    compare_port("axi_wlast",       clock, cycle, 1,   c0_axi_wlast,       axi_wlast);
    compare_port("axi_bready",      clock, cycle, 1,   c0_axi_bready,      axi_bready);
    compare_port("axi_arvalid",     clock, cycle, 1,   c0_axi_arvalid,     axi_arvalid);
    compare_port("axi_arid",        clock, cycle, 5,   c0_axi_arid,        axi_arid);
    compare_port("axi_araddr",      clock, cycle, 32,  c0_axi_araddr,      axi_araddr);
    compare_port("axi_arlen",       clock, cycle, 8,   c0_axi_arlen,       axi_arlen);
    compare_port("axi_rready",      clock, cycle, 1,   c0_axi_rready,      axi_rready);
    compare_port("disp_req_ready",  clock, cycle, 1,   c0_disp_req_ready,  disp_req_ready);
    compare_port("disp_rsp_valid",  clock, cycle, 1,   c0_disp_rsp_valid,  disp_rsp_valid);
    compare_port("disp_rsp_data",   clock, cycle, 256, c0_disp_rsp_data,   disp_rsp_data);
    compare_port("disp_rsp_tag",    clock, cycle, 8,   c0_disp_rsp_tag,    disp_rsp_tag);
    compare_port("disp_rsp_last",   clock, cycle, 1,   c0_disp_rsp_last,   disp_rsp_last);
    compare_port("disp_rsp_final",  clock, cycle, 1,   c0_disp_rsp_final,  disp_rsp_final);
    compare_port("disp_rsp_head",   clock, cycle, 14,  c0_disp_rsp_head,   disp_rsp_head);
    compare_port("disp_rsp_status", clock, cycle, 3,   c0_disp_rsp_status, disp_rsp_status);
  endfunction

  always @(negedge core_clk) begin
    core_cycles++;
    compare_outputs("core_clk", core_cycles);
  end

  always @(negedge dec_clk) begin
    dec_cycles++;
    compare_outputs("dec_clk", dec_cycles);
  end

  function automatic void print_counts();
    foreach (port_mismatches[port]) $display("mismatches at %s: %0d cycles", port, port_mismatches[port]);
    foreach (port_unknowns[port]) $display("C0 unknown and D0 known at %s: %0d cycles", port, port_unknowns[port]);
  endfunction

endmodule
