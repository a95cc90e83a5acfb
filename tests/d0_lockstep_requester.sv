// ============================================================================
// d0_lockstep_requester.sv  Compositor with random requests and credits
// ============================================================================

`timescale 1ns / 1ps

module d0_lockstep_requester
  import ctw_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  output logic         req_valid,
  input  logic         req_ready,
  output logic [15:0]  req_tile,
  output logic [2:0]   req_segment,
  output logic [7:0]   req_tag,

  input  logic         rsp_valid,
  input  logic         rsp_last,
  input  logic [2:0]   rsp_status,
  output logic         rsp_credit
);

  // ==========================================================================
  // Settings, drawn by the bench for each seed
  // ==========================================================================

  int        request_gap_pct  = 50;
  int        credit_stall_pct = 30;
  int        stray_pct        = 5;
  bit [15:0] tile_base;
  int        tile_span        = 8;
  int        tile_stride      = 1;

  // Tiles sent since the last core reset, which most requests name
  bit [15:0] sent_tiles [$];

  // Activity since the last clear
  int        requests_taken;
  int        response_beats;
  int        responses_ended;
  int        error_beats;
  int        occupancy;

  function automatic void clear_counts();
    requests_taken  = 0;
    response_beats  = 0;
    responses_ended = 0;
    error_beats     = 0;
  endfunction

  // ==========================================================================
  // Requests
  // ==========================================================================

  // A request is offered in the first cycle after every reset, and held
  // until it is taken.
  bit first_cycle;

  // A stride of 512 puts every tile of the window into one head-cache set
  function automatic bit [15:0] window_tile();
    return tile_base + 16'(tile_stride * random_below(tile_span));
  endfunction

  function automatic bit [15:0] pick_tile();
    if (chance(stray_pct)) return 16'(random_word());
    if (sent_tiles.size() > 0 && chance(80)) return sent_tiles[random_below(sent_tiles.size())];
    return window_tile();
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      req_valid   <= 1'b0;
      req_tile    <= '0;
      req_segment <= '0;
      req_tag     <= '0;
      first_cycle = 1;
    end else begin
      if (req_valid && req_ready) begin
        requests_taken++;
        req_valid <= 1'b0;
      end
      if (!(req_valid && !req_ready) && (first_cycle || !chance(request_gap_pct))) begin
        req_valid   <= 1'b1;
        req_tile    <= pick_tile();
        req_segment <= 3'(random_below(8));
        req_tag     <= 8'(random_word());
      end
      first_cycle = 0;
    end
  end

  // ==========================================================================
  // Responses and credit return
  // ==========================================================================

  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_credit <= 1'b0;
      occupancy  = 0;
    end else begin
      rsp_credit <= 1'b0;
      if (occupancy > 0 && !chance(credit_stall_pct)) begin
        occupancy--;
        rsp_credit <= 1'b1;
      end
      if (rsp_valid === 1'b1) begin
        occupancy++;
        response_beats++;
        if (rsp_last) responses_ended++;
        if (rsp_status != 3'd0) error_beats++;
      end
    end
  end

endmodule
