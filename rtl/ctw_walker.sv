// ============================================================================
// ctw_walker.sv  Compositor request intake and walk contexts
// ============================================================================

module ctw_walker #(
  parameter int WALK_CONTEXTS = 16,
  parameter int CONTEXT_WIDTH = $clog2(WALK_CONTEXTS)
) (
  input  logic                      core_clk,
  input  logic                      core_reset,
  input  logic                      configured,
  input  logic                      init_done,
  input  logic [7:0]                pool_base,

  // Compositor requests
  input  logic                      disp_req_valid,
  output logic                      disp_req_ready,
  input  logic [15:0]               disp_req_tile,
  input  logic [2:0]                disp_req_segment,
  input  logic [7:0]                disp_req_tag,

  // Credit reservation
  input  logic                      credit_ok,
  output logic                      credit_reserve,

  // Head-cache lookup and walk
  output logic                      lookup_valid,
  input  logic                      lookup_ready,
  output logic [15:0]               lookup_tile,
  output logic [2:0]                walk_segment,

  input  logic                      result_valid,
  output logic                      result_ready,
  input  logic [2:0]                result_status,
  input  logic [13:0]               result_segment,
  input  logic [13:0]               result_head,
  input  logic                      result_final,

  // Segment read
  output logic                      walk_ar_valid,
  input  logic                      walk_ar_ready,
  output logic [31:0]               walk_ar_addr,
  output logic [CONTEXT_WIDTH-1:0]  walk_ar_context,

  // Context open and close at the response side
  output logic                      open_valid,
  output logic [CONTEXT_WIDTH-1:0]  open_context,
  output logic [7:0]                open_tag,
  output logic [13:0]               open_head,
  output logic                      open_final,

  output logic                      error_valid,
  input  logic                      error_ready,
  output logic [CONTEXT_WIDTH-1:0]  error_context,
  output logic [7:0]                error_tag,
  output logic [13:0]               error_head,
  output logic                      error_final,
  output logic [2:0]                error_status,

  input  logic                      end_valid,
  input  logic [CONTEXT_WIDTH-1:0]  end_context,

  output logic [WALK_CONTEXTS-1:0]  context_busy
);

  // ==========================================================================
  // Free context
  // ==========================================================================

  logic                      any_free;
  logic [CONTEXT_WIDTH-1:0]  free_context;

  always_comb begin
    any_free     = 1'b0;
    free_context = '0;
    for (int index = WALK_CONTEXTS - 1; index >= 0; index--) begin
      if (!context_busy[index] || (end_valid && end_context == CONTEXT_WIDTH'(index))) begin
        any_free = 1'b1;
      end
      if (!context_busy[index]) begin
        free_context = CONTEXT_WIDTH'(index);
      end
    end
  end

  // ==========================================================================
  // Request port
  // ==========================================================================

  // One walk is in flight at a time, from intake to its AR or error beat.
  // Ready drops for the cycle after each handshake, so it never needs a skid.
  logic                      accept;
  logic                      walk_active;
  logic                      lookup_pending;
  logic [CONTEXT_WIDTH-1:0]  walk_context;
  logic [7:0]                walk_tag;
  logic                      walk_done;

  assign accept         = disp_req_valid & disp_req_ready;
  assign credit_reserve = accept;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      disp_req_ready <= 1'b0;
      walk_active    <= 1'b0;
      lookup_pending <= 1'b0;
    end else begin
      disp_req_ready <= configured & init_done & any_free & credit_ok & ~walk_active & ~accept;

      if (accept) begin
        walk_active    <= 1'b1;
        lookup_pending <= 1'b1;
      end else begin
        if (lookup_ready) begin
          lookup_pending <= 1'b0;
        end
        if (walk_done) begin
          walk_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      lookup_tile  <= disp_req_tile;
      walk_segment <= disp_req_segment;
      walk_tag     <= disp_req_tag;
      walk_context <= free_context;
    end
  end

  assign lookup_valid = lookup_pending;

  // ==========================================================================
  // Walk result
  // ==========================================================================

  logic result_ok;

  assign result_ok       = (result_status == 3'd0);
  assign walk_ar_valid   = result_valid & result_ok;
  assign walk_ar_addr    = {pool_base, result_segment, 10'd0};
  assign walk_ar_context = walk_context;
  assign error_valid     = result_valid & ~result_ok;
  assign result_ready    = result_ok ? walk_ar_ready : error_ready;
  assign walk_done       = result_valid & result_ready;

  assign open_valid    = walk_ar_valid & walk_ar_ready;
  assign open_context  = walk_context;
  assign open_tag      = walk_tag;
  assign open_head     = result_head;
  assign open_final    = result_final;

  assign error_context = walk_context;
  assign error_tag     = walk_tag;
  assign error_head    = result_head;
  assign error_final   = result_final;
  assign error_status  = result_status;

  // ==========================================================================
  // Context busy mask
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      context_busy <= '0;
    end else begin
      for (int index = 0; index < WALK_CONTEXTS; index++) begin
        if (accept && free_context == CONTEXT_WIDTH'(index)) begin
          context_busy[index] <= 1'b1;
        end else if (end_valid && end_context == CONTEXT_WIDTH'(index)) begin
          context_busy[index] <= 1'b0;
        end
      end
    end
  end

endmodule
