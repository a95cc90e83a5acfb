// ============================================================================
// ctw_response.sv  Compositor response beats and credit counter
// ============================================================================

module ctw_response #(
  parameter int WALK_CONTEXTS = 16,
  parameter int CONTEXT_WIDTH = $clog2(WALK_CONTEXTS)
) (
  input  logic                      core_clk,
  input  logic                      core_reset,

  // Read beats from the AXI4 port
  input  logic                      data_valid,
  input  logic [CONTEXT_WIDTH-1:0]  data_context,
  input  logic [255:0]              data_bits,
  input  logic                      data_error,
  input  logic                      data_last,

  // Context records and error beats from the walker
  input  logic                      open_valid,
  input  logic [CONTEXT_WIDTH-1:0]  open_context,
  input  logic [7:0]                open_tag,
  input  logic [13:0]               open_head,
  input  logic                      open_final,

  input  logic                      error_valid,
  output logic                      error_ready,
  output logic                      error_pending,
  input  logic [CONTEXT_WIDTH-1:0]  error_context,
  input  logic [7:0]                error_tag,
  input  logic [13:0]               error_head,
  input  logic                      error_final,
  input  logic [2:0]                error_status,

  output logic                      end_valid,
  output logic [CONTEXT_WIDTH-1:0]  end_context,

  // Credits
  input  logic                      credit_reserve,
  output logic                      credit_ok,

  // Compositor port
  output logic                      disp_rsp_valid,
  output logic [255:0]              disp_rsp_data,
  output logic [7:0]                disp_rsp_tag,
  output logic                      disp_rsp_last,
  output logic                      disp_rsp_final,
  output logic [13:0]               disp_rsp_head,
  output logic [2:0]                disp_rsp_status,
  input  logic                      disp_rsp_credit
);

  localparam int CREDIT_LIMIT = 32 * WALK_CONTEXTS;
  localparam int CREDIT_WIDTH = $clog2(CREDIT_LIMIT + 1);

  localparam logic [2:0] STATUS_OK     = 3'd0;
  localparam logic [2:0] STATUS_MEMORY = 3'd4;

  // ==========================================================================
  // Context records
  // ==========================================================================

  // A record is staged for a cycle before it is written. The first R beat of
  // its read comes several cycles after the AR, so the stage is never seen.
  logic                      record_valid;
  logic [CONTEXT_WIDTH-1:0]  record_context;
  logic [7:0]                record_tag;
  logic [13:0]               record_head;
  logic                      record_final;
  logic [7:0]                context_tag   [WALK_CONTEXTS];
  logic [13:0]               context_head  [WALK_CONTEXTS];
  logic                      context_final [WALK_CONTEXTS];

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= open_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    if (open_valid) begin
      record_context <= open_context;
      record_tag     <= open_tag;
      record_head    <= open_head;
      record_final   <= open_final;
    end
  end

  always_ff @(posedge core_clk) begin
    if (record_valid) begin
      context_tag[record_context]   <= record_tag;
      context_head[record_context]  <= record_head;
      context_final[record_context] <= record_final;
    end
  end

  // ==========================================================================
  // Held error beat
  // ==========================================================================

  logic                      error_held;
  logic [CONTEXT_WIDTH-1:0]  held_context;
  logic [7:0]                held_tag;
  logic [13:0]               held_head;
  logic                      held_final;
  logic [2:0]                held_status;
  logic                      error_sent;

  // R beats never wait, so an error beat goes out in a cycle without one.
  // While it is held no segment read is issued, so such a cycle comes at the
  // latest after the beats of the reads already issued.
  assign error_ready   = ~error_held;
  assign error_pending = error_held;
  assign error_sent    = error_held & ~data_valid;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      error_held <= 1'b0;
    end else if (error_valid && error_ready) begin
      error_held <= 1'b1;
    end else if (error_sent) begin
      error_held <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (error_valid && error_ready) begin
      held_context <= error_context;
      held_tag     <= error_tag;
      held_head    <= error_head;
      held_final   <= error_final;
      held_status  <= error_status;
    end
  end

  // ==========================================================================
  // Output registers
  // ==========================================================================

  // A context ends as its last beat enters the output register.
  assign end_valid   = (data_valid & data_last) | error_sent;
  assign end_context = data_valid ? data_context : held_context;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      disp_rsp_valid <= 1'b0;
    end else begin
      disp_rsp_valid <= data_valid | error_sent;
    end
  end

  // Data needs no reset, every other field is known from reset on
  always_ff @(posedge core_clk) begin
    if (data_valid) begin
      disp_rsp_data <= data_bits;
    end else if (error_sent) begin
      disp_rsp_data <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      disp_rsp_tag    <= 8'd0;
      disp_rsp_last   <= 1'b0;
      disp_rsp_final  <= 1'b0;
      disp_rsp_head   <= 14'd0;
      disp_rsp_status <= 3'd0;
    end else if (data_valid) begin
      disp_rsp_tag    <= context_tag[data_context];
      disp_rsp_last   <= data_last;
      disp_rsp_final  <= context_final[data_context];
      disp_rsp_head   <= context_head[data_context];
      disp_rsp_status <= data_error ? STATUS_MEMORY : STATUS_OK;
    end else if (error_sent) begin
      disp_rsp_tag    <= held_tag;
      disp_rsp_last   <= 1'b1;
      disp_rsp_final  <= held_final;
      disp_rsp_head   <= held_head;
      disp_rsp_status <= held_status;
    end
  end

  // ==========================================================================
  // Credit counter
  // ==========================================================================

  // The counter holds credits free for reservation. A request takes 32 up
  // front, and an error response hands back the 31 beats it did not use.
  logic                     credit_return;
  logic [CREDIT_WIDTH-1:0]  credit_free;
  logic [CREDIT_WIDTH-1:0]  credit_gain;
  logic [CREDIT_WIDTH-1:0]  credit_next;

  always_comb begin
    credit_gain = credit_free;
    if (credit_return) begin
      credit_gain = credit_gain + CREDIT_WIDTH'(1);
    end
    if (error_sent) begin
      credit_gain = credit_gain + CREDIT_WIDTH'(31);
    end
  end

  assign credit_next = credit_reserve ? credit_gain - CREDIT_WIDTH'(32) : credit_gain;

  // The walker registers this into its ready. It leaves out the reservation
  // made in the same cycle, because ready always drops after a handshake.
  assign credit_ok = (credit_gain >= CREDIT_WIDTH'(32));

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      credit_return <= 1'b0;
      credit_free   <= CREDIT_WIDTH'(CREDIT_LIMIT);
    end else begin
      credit_return <= disp_rsp_credit;
      credit_free   <= credit_next;
    end
  end

endmodule
