// ============================================================================
// ctw_config.sv  Packet decode, configuration registers, status report
// ============================================================================

module ctw_config (
  input  logic        core_clk,
  input  logic        core_reset,

  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic        fifo_config,
  input  logic        fifo_start,
  input  logic [63:0] fifo_data,
  input  logic        fifo_restart,

  output logic        quad_valid,
  input  logic        quad_ready,
  output logic        quad_first,
  output logic [15:0] quad_tile,
  output logic [59:0] quad_data,
  output logic        stage_abort,

  input  logic        stage_empty,
  input  logic        pack_idle,
  input  logic        writer_idle,

  output logic [7:0]  pool_base,
  output logic [12:0] header_base,
  output logic        configured,

  output logic        report_valid,
  input  logic        report_ready,
  output logic [31:0] report_addr,
  output logic [63:0] report_word,
  input  logic        report_b_done,

  input  logic        axi_error,
  input  logic        read_error,
  /* verilator lint_off UNUSEDSIGNAL */
  // Only the A1 stepping uses the parity error, for a sticky status bit
  input  logic        parity_error,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [14:0] free_segments,
  input  logic [15:0] tiles_installed,
  input  logic [15:0] tiles_lost
);

  localparam logic [3:0] OP_POOL_BASE   = 4'd1;
  localparam logic [3:0] OP_HEADER_BASE = 4'd2;
  localparam logic [3:0] OP_NEXT_TILE   = 4'd3;
  localparam logic [3:0] OP_REPORT_ADDR = 4'd4;
  localparam logic [3:0] OP_REPORT      = 4'd5;

  logic        pool_set;
  logic        header_set;
  logic        tile_set;
  logic        armed;
  logic        storing;
  logic [9:0]  tile_quads;
  logic [15:0] next_tile;
  logic [7:0]  drop_count;
  logic [6:0]  error_count;
  logic        report_pending;

  logic [3:0]  opcode;
  logic        in_tile;
  logic        drained;
  logic        store_quad;
  logic        quad_free;
  logic        packet_drop;
  logic        packet_wait;
  logic        take_word;
  logic        take_quad;
  logic        take_packet;
  logic [7:0]  error_sum;

  assign configured = pool_set && header_set && tile_set;

  // ==========================================================================
  // Word decode at the FIFO head
  // ==========================================================================

  assign opcode     = fifo_data[63:60];
  assign in_tile    = storing;
  assign drained    = stage_empty && pack_idle && writer_idle && !quad_valid;
  assign quad_free  = !quad_valid || quad_ready;
  assign store_quad = fifo_start ? (armed && configured) : storing;

  always_comb begin
    packet_drop = 1'b0;
    packet_wait = 1'b0;
    if (in_tile) begin
      packet_drop = 1'b1;
    end else begin
      case (opcode)
        OP_POOL_BASE:   packet_drop = pool_set;
        OP_HEADER_BASE: packet_drop = header_set;
        OP_NEXT_TILE:   packet_wait = !drained;
        OP_REPORT_ADDR: packet_wait = !drained;
        OP_REPORT:      packet_wait = !drained || report_pending;
        default:        packet_drop = 1'b1;
      endcase
    end
  end

  assign fifo_ready  = fifo_config ? !packet_wait : (!store_quad || quad_free);
  assign take_word   = fifo_valid && fifo_ready;
  assign take_quad   = take_word && !fifo_config;
  assign take_packet = take_word && fifo_config && !packet_drop;

  // ==========================================================================
  // Tile position and storing
  // ==========================================================================

  // Only a tile being stored makes a packet inside a tile. Quads that are
  // discarded, before configuration or after a reset, leave every packet
  // outside, since the position in the decoder's span is not known then.
  always_ff @(posedge core_clk) begin
    if (core_reset || fifo_restart) begin
      tile_quads <= '0;
      storing    <= 1'b0;
    end else if (take_quad) begin
      if (fifo_start) begin
        tile_quads <= 10'd1;
      end else begin
        tile_quads <= tile_quads + 10'd1;
      end
      if (fifo_start) begin
        storing <= armed && configured;
      end else if (tile_quads == 10'd1023) begin
        storing <= 1'b0;
      end
    end
  end

  // Quad register towards staging
  always_ff @(posedge core_clk) begin
    if (core_reset || fifo_restart) begin
      quad_valid <= 1'b0;
    end else if (take_quad && store_quad) begin
      quad_valid <= 1'b1;
    end else if (quad_ready) begin
      quad_valid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_quad && store_quad) begin
      quad_first <= fifo_start;
      quad_tile  <= next_tile;
      quad_data  <= fifo_data[59:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      stage_abort <= 1'b0;
    end else begin
      stage_abort <= fifo_restart;
    end
  end

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      pool_set   <= 1'b0;
      header_set <= 1'b0;
      tile_set   <= 1'b0;
    end else if (take_packet) begin
      case (opcode)
        OP_POOL_BASE:   pool_set   <= 1'b1;
        OP_HEADER_BASE: header_set <= 1'b1;
        OP_NEXT_TILE:   tile_set   <= 1'b1;
        default:        ;
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset || fifo_restart) begin
      armed <= 1'b0;
    end else if (take_packet && opcode == OP_NEXT_TILE) begin
      armed <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_packet && opcode == OP_POOL_BASE) begin
      pool_base <= fifo_data[7:0];
    end
    if (take_packet && opcode == OP_HEADER_BASE) begin
      header_base <= fifo_data[12:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      report_addr <= '0;
    end else if (take_packet && opcode == OP_REPORT_ADDR) begin
      report_addr <= {fifo_data[26:0], 5'd0};
    end
  end

  // The tile ID moves on only when a stored tile is complete, so a tile
  // abandoned by a decoder reset keeps its ID for the next one.
  always_ff @(posedge core_clk) begin
    if (take_packet && opcode == OP_NEXT_TILE) begin
      next_tile <= fifo_data[15:0];
    end else if (take_quad && storing && !fifo_start && tile_quads == 10'd1023) begin
      next_tile <= next_tile + 16'd1;
    end
  end

  // ==========================================================================
  // Counters and status report
  // ==========================================================================

  assign error_sum = {1'b0, error_count} + 8'(axi_error) + 8'(read_error);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      drop_count  <= '0;
      error_count <= '0;
    end else begin
      if (take_word && fifo_config && packet_drop && drop_count != 8'd255) begin
        drop_count <= drop_count + 8'd1;
      end
      error_count <= error_sum[7] ? 7'd127 : error_sum[6:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      report_valid   <= 1'b0;
      report_pending <= 1'b0;
    end else if (take_packet && opcode == OP_REPORT) begin
      report_valid   <= 1'b1;
      report_pending <= 1'b1;
    end else begin
      if (report_ready) begin
        report_valid <= 1'b0;
      end
      if (report_b_done) begin
        report_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_packet && opcode == OP_REPORT) begin
      report_word <= {1'b0, error_count, drop_count, tiles_lost, 1'b0, free_segments, tiles_installed};
    end
  end

endmodule
