// ============================================================================
// ctw_axi_read.sv  AXI4 read address and data channels
// ============================================================================

module ctw_axi_read #(
  parameter int WALK_CONTEXTS = 16,
  parameter int CONTEXT_WIDTH = $clog2(WALK_CONTEXTS)
) (
  input  logic                      core_clk,
  input  logic                      core_reset,
  input  logic                      init_done,

  // Segment reads from the walker
  input  logic                      walk_ar_valid,
  output logic                      walk_ar_ready,
  input  logic [31:0]               walk_ar_addr,
  input  logic [CONTEXT_WIDTH-1:0]  walk_ar_context,
  input  logic                      walk_hold,

  // Header line fills
  input  logic                      fill_ar_valid,
  output logic                      fill_ar_ready,
  input  logic [31:0]               fill_ar_addr,
  output logic                      fill_valid,
  output logic [255:0]              fill_data,
  output logic                      fill_error,

  // Segment beats to the response unit
  output logic                      data_valid,
  output logic [CONTEXT_WIDTH-1:0]  data_context,
  output logic [255:0]              data_bits,
  output logic                      data_error,
  output logic                      data_last,

  output logic                      read_error,

  // AXI4 read channels
  output logic                      axi_arvalid,
  input  logic                      axi_arready,
  output logic [4:0]                axi_arid,
  output logic [31:0]               axi_araddr,
  output logic [7:0]                axi_arlen,
  input  logic                      axi_rvalid,
  output logic                      axi_rready,
  input  logic [4:0]                axi_rid,
  input  logic [255:0]              axi_rdata,
  input  logic [1:0]                axi_rresp,
  input  logic                      axi_rlast
);

  localparam logic [4:0] FILL_ID = 5'd31;

  // ==========================================================================
  // Read address
  // ==========================================================================

  // A new address loads only into an empty register, so the requesters see a
  // registered ready and the port's ready only ends the current address.
  logic address_load;

  assign walk_ar_ready = ~axi_arvalid & ~walk_hold;
  assign fill_ar_ready = ~axi_arvalid & (~walk_ar_valid | walk_hold);
  assign address_load  = (walk_ar_valid & walk_ar_ready) | (fill_ar_valid & fill_ar_ready);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      axi_arvalid <= 1'b0;
    end else if (address_load) begin
      axi_arvalid <= 1'b1;
    end else if (axi_arready) begin
      axi_arvalid <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      axi_arid   <= 5'd0;
      axi_araddr <= 32'd0;
      axi_arlen  <= 8'd0;
    end else if (walk_ar_valid && walk_ar_ready) begin
      axi_arid   <= 5'(walk_ar_context);
      axi_araddr <= walk_ar_addr;
      axi_arlen  <= 8'd31;
    end else if (fill_ar_valid && fill_ar_ready) begin
      axi_arid   <= FILL_ID;
      axi_araddr <= fill_ar_addr;
      axi_arlen  <= 8'd0;
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  logic          beat_valid;
  logic [4:0]    beat_id;
  logic [255:0]  beat_data;
  logic [1:0]    beat_resp;
  logic          beat_last;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      axi_rready <= 1'b0;
      beat_valid <= 1'b0;
    end else begin
      axi_rready <= init_done;
      beat_valid <= axi_rvalid & axi_rready;
    end
  end

  always_ff @(posedge core_clk) begin
    if (axi_rvalid && axi_rready) begin
      beat_id   <= axi_rid;
      beat_data <= axi_rdata;
      beat_resp <= axi_rresp;
      beat_last <= axi_rlast;
    end
  end

  // Beats of an ID that no context can own are dropped.
  logic beat_fill;
  logic beat_context;

  assign beat_fill    = (beat_id == FILL_ID);
  assign beat_context = (beat_id < 5'(WALK_CONTEXTS));

  assign fill_valid   = beat_valid & beat_fill;
  assign fill_data    = beat_data;
  assign fill_error   = (beat_resp != 2'b00);
  assign data_valid   = beat_valid & beat_context;
  assign data_context = beat_id[CONTEXT_WIDTH-1:0];
  assign data_bits    = beat_data;
  assign data_error   = (beat_resp != 2'b00);
  assign data_last    = beat_last;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      read_error <= 1'b0;
    end else begin
      read_error <= beat_valid & (beat_fill | beat_context) & (beat_resp != 2'b00);
    end
  end

endmodule
