// ============================================================================
// ctw_stage.sv  Ping-pong tile staging over two SRAMs
// ============================================================================

module ctw_stage (
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         scan_en,

  input  logic         quad_valid,
  output logic         quad_ready,
  input  logic         quad_first,
  input  logic [15:0]  quad_tile,
  input  logic [59:0]  quad_data,
  input  logic         stage_abort,
  output logic         stage_empty,

  output logic         tile_valid,
  output logic [15:0]  tile_id,
  input  logic         pack_read,
  input  logic [7:0]   pack_address,
  output logic [239:0] pack_word,
  input  logic         pack_done
);

  logic         fill_buffer;
  logic         pack_buffer;
  logic [1:0]   full;
  logic [9:0]   quad_count;
  logic [15:0]  buffer_tile [2];

  logic         take_quad;
  logic [3:0][59:0] block_word;
  logic [3:0]   slot_clk;

  logic         write_enable;
  logic         write_buffer;
  logic [7:0]   write_address;

  logic [1:0]   ram_ce;
  logic [1:0]   ram_we;
  logic [7:0]   ram_address [2];
  logic [255:0] write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 255:240 of a staging word are written as zero and never read
  logic [255:0] ram_read0;
  logic [255:0] ram_read1;
  /* verilator lint_on UNUSEDSIGNAL */

  assign quad_ready  = !full[fill_buffer];
  assign take_quad   = quad_valid && quad_ready;
  assign stage_empty = full == 2'b00 && quad_count == 10'd0;
  assign tile_valid  = full[pack_buffer];
  assign tile_id     = buffer_tile[pack_buffer];

  // ==========================================================================
  // Fill side
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_reset || stage_abort) begin
      quad_count <= '0;
    end else if (take_quad) begin
      quad_count <= quad_count + 10'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_quad && quad_first) begin
      buffer_tile[fill_buffer] <= quad_tile;
    end
  end

  // Block word, one quad slot per cycle
  for (genvar slot = 0; slot < 4; slot++) begin : g_slot
    ctw_clock_gate u_slot_gate (
      .clk       (core_clk),
      .enable    (take_quad && quad_count[1:0] == 2'(slot)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk[slot])
    );

    always_ff @(posedge slot_clk[slot]) begin
      block_word[slot] <= quad_data;
    end
  end

  // The word is written in the cycle after its fourth quad. Slot 0 may take
  // the next quad at the same edge, which the macro samples first.
  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= take_quad && quad_count[1:0] == 2'd3;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take_quad && quad_count[1:0] == 2'd3) begin
      write_buffer  <= fill_buffer;
      write_address <= quad_count[9:2];
    end
  end

  // ==========================================================================
  // Buffer ownership
  // ==========================================================================

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      full        <= 2'b00;
      fill_buffer <= 1'b0;
      pack_buffer <= 1'b0;
    end else begin
      if (take_quad && quad_count == 10'd1023) begin
        full[fill_buffer] <= 1'b1;
        fill_buffer       <= !fill_buffer;
      end
      if (pack_done) begin
        full[pack_buffer] <= 1'b0;
        pack_buffer       <= !pack_buffer;
      end
    end
  end

  // ==========================================================================
  // Staging SRAMs
  // ==========================================================================

  assign write_word = {16'd0, block_word};

  // Port select per macro
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      ram_we[i]      = write_enable && write_buffer == 1'(i);
      ram_ce[i]      = ram_we[i] || (pack_read && pack_buffer == 1'(i));
      ram_address[i] = ram_we[i] ? write_address : pack_address;
    end
  end

  ctw_sram_256x256 u_stage_ram0 (
    .clk     (core_clk),
    .ce_in   (ram_ce[0]),
    .we_in   (ram_we[0]),
    .addr_in (ram_address[0]),
    .wd_in   (write_word),
    .rd_out  (ram_read0)
  );

  ctw_sram_256x256 u_stage_ram1 (
    .clk     (core_clk),
    .ce_in   (ram_ce[1]),
    .we_in   (ram_we[1]),
    .addr_in (ram_address[1]),
    .wd_in   (write_word),
    .rd_out  (ram_read1)
  );

  assign pack_word = pack_buffer ? ram_read1[239:0] : ram_read0[239:0];

endmodule
