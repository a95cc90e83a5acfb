// ============================================================================
// ctw_hop.sv  Link walk engine, one hop per cycle
// ============================================================================

module ctw_hop (
  input  logic          core_clk,
  input  logic          core_reset,

  // Walk start from the head-cache lookup register
  input  logic          start_valid,
  input  logic          start_tile_valid,
  input  logic [13:0]   start_head,
  input  logic [3:0]    start_count,
  input  logic [2:0]    start_segment,

  // Link bank port
  output logic          hop_owns,
  output logic [7:0]    hop_enable,
  output logic [10:0]   hop_row,
  input  logic [127:0]  link_data,

  // Walk result
  output logic          result_valid,
  input  logic          result_ready,
  output logic [2:0]    result_status,
  output logic [13:0]   result_segment,
  output logic [13:0]   result_head,
  output logic          result_final,

  output logic          parity_error
);

  localparam logic [2:0] STATUS_OK        = 3'd0;
  localparam logic [2:0] STATUS_NO_TILE   = 3'd1;
  localparam logic [2:0] STATUS_CHAIN_END = 3'd2;
  localparam logic [2:0] STATUS_PARITY    = 3'd3;

  // ==========================================================================
  // Walk state
  // ==========================================================================

  logic         walking;
  logic         last_hop;
  logic [7:0]   bank_select;
  logic [2:0]   hop_count;
  logic [2:0]   target_segment;
  logic [3:0]   segment_count;
  logic [13:0]  head_id;

  // ==========================================================================
  // Hop loop
  // ==========================================================================

  // The read data mux selects on a one-hot bank registered by the previous hop.
  logic [15:0]  entry;
  logic [13:0]  next_id;
  logic         entry_end;
  logic         parity_ok;
  logic         continue_walk;
  logic         start_walk;
  logic [7:0]   next_bank;
  logic [7:0]   start_bank;

  always_comb begin
    entry = '0;
    for (int bank = 0; bank < 8; bank++) begin
      entry = entry | (link_data[bank*16 +: 16] & {16{bank_select[bank]}});
    end
  end

  assign next_id       = entry[13:0];
  assign entry_end     = entry[14];
  assign parity_ok     = ~^entry;
  assign continue_walk = parity_ok & ~entry_end & ~last_hop;

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      next_bank[bank]  = (next_id[2:0] == bank[2:0]);
      start_bank[bank] = (start_head[2:0] == bank[2:0]);
    end
  end

  // The first read takes the head ID from the lookup register. Every later
  // read address comes straight from the mux, and only the enables are gated.
  // The banks are claimed on any lookup result, walk or not, so the claim is
  // two registers ORed and stays off the other ports' grant paths.
  assign start_walk = start_valid & start_tile_valid & (start_segment != 3'd0);
  assign hop_owns   = walking | start_valid;
  assign hop_row    = start_walk ? start_head[13:3] : next_id[13:3];
  assign hop_enable = start_walk ? start_bank : (next_bank & {8{walking & continue_walk}});

  // ==========================================================================
  // Walk control
  // ==========================================================================

  logic hop_stops;

  assign hop_stops = walking & ~continue_walk;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      walking      <= 1'b0;
      parity_error <= 1'b0;
    end else begin
      parity_error <= hop_stops & ~parity_ok;

      if (start_walk) begin
        walking <= 1'b1;
      end else if (hop_stops) begin
        walking <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (start_valid) begin
      head_id        <= start_head;
      segment_count  <= start_count;
      target_segment <= start_segment;
      hop_count      <= 3'd0;
      last_hop       <= (start_segment == 3'd1);
    end else if (walking) begin
      hop_count <= hop_count + 3'd1;
      last_hop  <= (hop_count + 3'd2 == target_segment);
    end

    if (start_walk) begin
      bank_select <= start_bank;
    end else if (walking) begin
      bank_select <= next_bank;
    end
  end

  // ==========================================================================
  // Result register
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      result_valid <= 1'b0;
    end else if ((start_valid && !start_walk) || hop_stops) begin
      result_valid <= 1'b1;
    end else if (result_ready) begin
      result_valid <= 1'b0;
    end
  end

  // A header without a walk (no tile, or segment 0) is answered at once. On
  // a walk the fields load on every hop, so the last load is the stopping
  // one and the stop decision drives only the valid flag.
  always_ff @(posedge core_clk) begin
    if (start_valid && !start_walk) begin
      result_status  <= start_tile_valid ? STATUS_OK : STATUS_NO_TILE;
      result_segment <= start_head;
      result_head    <= start_tile_valid ? start_head : 14'd0;
      result_final   <= start_tile_valid & (start_count == 4'd1);
    end else if (walking) begin
      result_segment <= next_id;
      result_head    <= head_id;
      result_final   <= (segment_count == {1'b0, target_segment} + 4'd1);
      if (!parity_ok) begin
        result_status <= STATUS_PARITY;
      end else if (entry_end) begin
        result_status <= STATUS_CHAIN_END;
      end else begin
        result_status <= STATUS_OK;
      end
    end
  end

endmodule
