// ============================================================================
// f0_lockstep_port.sv  Decoder words and compositor requests from a script
// ============================================================================

`timescale 1ns / 1ps

module f0_lockstep_port
  import ctw_tb_pkg::*;
(
  input  logic          dec_clk,
  input  logic          dec_rst_n,
  input  logic          core_clk,
  input  logic          core_rst_n,

  output logic          vdec_valid,
  input  logic          vdec_ready,
  output logic          vdec_config,
  output logic [63:0]   vdec_data,

  output logic          req_valid,
  input  logic          req_ready,
  output logic [15:0]   req_tile,
  output logic [2:0]    req_segment,
  output logic [7:0]    req_tag,

  input  logic          rsp_valid,
  input  logic [255:0]  rsp_data,
  input  logic [7:0]    rsp_tag,
  input  logic          rsp_last,
  input  logic          rsp_final,
  input  logic [13:0]   rsp_head,
  input  logic [2:0]    rsp_status,
  output logic          rsp_credit
);

  // ==========================================================================
  // Script
  // ==========================================================================

  // Both designs take the same words and requests in the same order, each
  // at its own pace. A request's tag is its index, so that tags in flight
  // stay distinct.
  typedef struct {
    bit [15:0] tile;
    bit [2:0]  segment;
  } request_t;

  typedef struct {
    bit         done;
    bit [2:0]   status;
    bit [13:0]  head;
    bit         final_flag;
    int         beats;
    bit [255:0] data [$];
  } response_t;

  decoder_word_t words [$];
  longint        words_taken;
  request_t      requests [$];
  int            next_request;
  int            tag_index [256];
  response_t     responses [int];
  int            responses_done;
  int            credit_stall_pct = 20;
  int            request_gap_pct  = 10;
  int            protocol_errors;

  // ==========================================================================
  // Decoder port
  // ==========================================================================

  always @(posedge dec_clk) begin
    if (!dec_rst_n) begin
      vdec_valid  <= 1'b0;
      vdec_config <= 1'b0;
      vdec_data   <= '0;
    end else begin
      if (vdec_valid && vdec_ready) begin
        void'(words.pop_front());
        words_taken++;
      end
      vdec_valid <= 1'b0;
      if (words.size() > 0) begin
        vdec_valid  <= 1'b1;
        vdec_config <= words[0].config_flag;
        vdec_data   <= words[0].data;
      end
    end
  end

  // ==========================================================================
  // Compositor port
  // ==========================================================================

  int occupancy;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      req_valid  <= 1'b0;
      rsp_credit <= 1'b0;
      occupancy  = 0;
    end else begin
      if (req_valid && req_ready) begin
        tag_index[req_tag] = next_request;
        next_request++;
        req_valid <= 1'b0;
      end
      if (!(req_valid && !req_ready) && next_request < requests.size() && !chance(request_gap_pct)) begin
        req_valid   <= 1'b1;
        req_tile    <= requests[next_request].tile;
        req_segment <= requests[next_request].segment;
        req_tag     <= 8'(next_request);
      end

      rsp_credit <= 1'b0;
      if (occupancy > 0 && !chance(credit_stall_pct)) begin
        occupancy--;
        rsp_credit <= 1'b1;
      end

      if (rsp_valid === 1'b1) begin
        int index;
        occupancy++;
        index = tag_index[rsp_tag];
        if (!responses.exists(index) || responses[index].done) begin
          responses[index].done       = 0;
          responses[index].beats      = 0;
          responses[index].status     = rsp_status;
          responses[index].head       = rsp_head;
          responses[index].final_flag = rsp_final;
          responses[index].data.delete();
        end
        if (rsp_head != responses[index].head || rsp_final != responses[index].final_flag) protocol_errors++;
        if (rsp_status != 3'd0) responses[index].status = rsp_status;
        responses[index].beats++;
        responses[index].data.push_back(rsp_data);
        if (rsp_last) begin
          responses[index].done = 1;
          responses_done++;
        end
      end
    end
  end

  // Requests not yet taken are withdrawn by a core reset, and those in
  // flight are abandoned with it
  function automatic void core_reset_seen();
    requests.delete();
    next_request = 0;
    responses.delete();
  endfunction

endmodule
