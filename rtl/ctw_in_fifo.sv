// ============================================================================
// ctw_in_fifo.sv  Decoder input FIFO, dec_clk to core_clk
// ============================================================================

module ctw_in_fifo (
  input  logic        dec_clk,
  input  logic        dec_reset,
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        init_done,

  input  logic        vdec_valid,
  output logic        vdec_ready,
  input  logic        vdec_config,
  input  logic [63:0] vdec_data,

  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic        fifo_config,
  output logic        fifo_start,
  output logic [63:0] fifo_data,
  output logic        fifo_restart
);

  localparam int DEPTH = 16;

  // Storage, written on dec_clk and read on core_clk
  logic [65:0] storage [DEPTH];

  // Decoder side
  logic        in_valid;
  logic        in_config;
  logic [63:0] in_data;
  logic [9:0]  quad_count;
  logic        dec_request;
  logic        dec_cleared;
  logic        dec_run;
  logic        dec_run_next;
  logic        core_clear_seen;
  logic [4:0]  write_pointer;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray_seen;
  logic [4:0]  read_pointer_seen;
  logic [4:0]  used;
  logic        space;

  // Core side
  logic        core_clear;
  logic        core_release;
  logic        core_run;
  logic [1:0]  handshake_seen;
  logic        dec_request_seen;
  logic        dec_cleared_seen;
  logic [4:0]  write_gray_seen;
  logic [4:0]  read_pointer;
  logic [4:0]  read_gray;
  logic        pop;

  // ==========================================================================
  // Decoder side
  // ==========================================================================

  ctw_sync #(.WIDTH(1)) u_core_clear_sync (
    .clk      (dec_clk),
    .data_in  (core_clear),
    .data_out (core_clear_seen)
  );

  ctw_sync #(.WIDTH(5)) u_read_pointer_sync (
    .clk      (dec_clk),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  // Occupancy as seen from this side
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      read_pointer_seen[i] = ^(read_gray_seen >> i);
    end
  end

  assign used  = write_pointer - read_pointer_seen;
  assign space = ({1'b0, used} + 6'(in_valid) + 6'(vdec_ready)) < 6'(DEPTH);

  assign dec_run      = !dec_request && !dec_cleared;
  assign dec_run_next = !core_clear_seen && (dec_run || (dec_cleared && read_gray_seen == 5'd0));

  // Port register and tile-start counter
  always_ff @(posedge dec_clk) begin
    if (dec_reset) begin
      in_valid   <= 1'b0;
      vdec_ready <= 1'b0;
      quad_count <= '0;
    end else begin
      in_valid   <= vdec_valid && vdec_ready;
      vdec_ready <= dec_run_next && space;
      if (in_valid && !in_config) begin
        quad_count <= quad_count + 10'd1;
      end
    end
  end

  always_ff @(posedge dec_clk) begin
    if (vdec_ready) begin
      in_config <= vdec_config;
      in_data   <= vdec_data;
    end
  end

  // Clear handshake, decoder half
  // A decoder reset only raises the request. The write pointer keeps its
  // value until the core side has stopped reading and asks for the clear.
  always_ff @(posedge dec_clk) begin
    if (dec_reset) begin
      dec_request <= 1'b1;
      dec_cleared <= 1'b0;
    end else if (core_clear_seen) begin
      dec_request <= 1'b0;
      dec_cleared <= 1'b1;
    end else if (dec_cleared && read_gray_seen == 5'd0) begin
      dec_cleared <= 1'b0;
    end
  end

  // Write pointer and storage
  always_ff @(posedge dec_clk) begin
    if (!dec_reset && core_clear_seen) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else if (!dec_reset && dec_run && in_valid) begin
      write_pointer <= write_pointer + 5'd1;
      write_gray    <= (write_pointer + 5'd1) ^ ((write_pointer + 5'd1) >> 1);
    end
  end

  always_ff @(posedge dec_clk) begin
    if (!dec_reset && dec_run && !core_clear_seen && in_valid) begin
      storage[write_pointer[3:0]] <= {in_config, !in_config && quad_count == 10'd0, in_data};
    end
  end

  // ==========================================================================
  // Core side
  // ==========================================================================

  ctw_sync #(.WIDTH(2)) u_handshake_sync (
    .clk      (core_clk),
    .data_in  ({dec_request, dec_cleared}),
    .data_out (handshake_seen)
  );

  ctw_sync #(.WIDTH(5)) u_write_pointer_sync (
    .clk      (core_clk),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  assign dec_request_seen = handshake_seen[1];
  assign dec_cleared_seen = handshake_seen[0];

  assign core_run = !core_clear && !core_release;
  assign pop      = core_run && init_done && read_gray != write_gray_seen && (!fifo_valid || fifo_ready);

  // Clear handshake, core half
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      core_clear   <= 1'b1;
      core_release <= 1'b0;
      fifo_restart <= 1'b0;
    end else begin
      fifo_restart <= core_run && dec_request_seen;
      if (core_run && dec_request_seen) begin
        core_clear <= 1'b1;
      end else if (core_clear && dec_cleared_seen && write_gray_seen == 5'd0) begin
        core_clear   <= 1'b0;
        core_release <= 1'b1;
      end else if (core_release && !dec_cleared_seen) begin
        core_release <= 1'b0;
      end
    end
  end

  // Read pointer, cleared only once the decoder side has stopped writing
  always_ff @(posedge core_clk) begin
    if (!core_reset && core_clear && dec_cleared_seen && write_gray_seen == 5'd0) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else if (!core_reset && pop) begin
      read_pointer <= read_pointer + 5'd1;
      read_gray    <= (read_pointer + 5'd1) ^ ((read_pointer + 5'd1) >> 1);
    end
  end

  // Output word
  always_ff @(posedge core_clk) begin
    if (core_reset || (core_run && dec_request_seen)) begin
      fifo_valid <= 1'b0;
    end else if (pop) begin
      fifo_valid <= 1'b1;
    end else if (fifo_ready) begin
      fifo_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      {fifo_config, fifo_start, fifo_data} <= storage[read_pointer[3:0]];
    end
  end

endmodule
