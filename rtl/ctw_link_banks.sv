// ============================================================================
// ctw_link_banks.sv  Eight link banks with port arbitration
// ============================================================================

module ctw_link_banks (
  input  logic          core_clk,
  input  logic          core_reset,
  output logic          links_ready,

  // Hop engine, highest priority
  input  logic          hop_owns,
  input  logic [7:0]    hop_enable,
  input  logic [10:0]   hop_row,
  output logic [127:0]  link_data,

  // Allocator reads and releases
  input  logic          alloc_link_valid,
  output logic          alloc_link_ready,
  input  logic          alloc_link_write,
  input  logic [13:0]   alloc_link_id,
  input  logic [15:0]   alloc_link_entry,
  output logic [13:0]   alloc_link_data,

  // Tile writer link writes
  input  logic          writer_link_valid,
  output logic          writer_link_ready,
  input  logic [13:0]   writer_link_id,
  input  logic [15:0]   writer_link_entry
);

  // ==========================================================================
  // Initialization sweep
  // ==========================================================================

  // After reset every row of all eight banks is written at once, so that
  // link[s] = s + 1 and the last segment carries the end flag. The next row
  // is counted alongside so that bank 7's entry needs no incrementer.
  logic         sweeping;
  logic [10:0]  sweep_row;
  logic [10:0]  sweep_row_next;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      sweeping       <= 1'b1;
      sweep_row      <= 11'd0;
      sweep_row_next <= 11'd1;
      links_ready    <= 1'b0;
    end else if (sweeping) begin
      sweep_row      <= sweep_row_next;
      sweep_row_next <= sweep_row_next + 11'd1;
      if (sweep_row == 11'd2047) begin
        sweeping    <= 1'b0;
        links_ready <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Shared port
  // ==========================================================================

  logic         shared_free;
  logic         shared_write;
  logic [13:0]  shared_id;
  logic [15:0]  shared_entry;
  logic         shared_valid;

  assign shared_free       = ~hop_owns & ~sweeping;
  assign alloc_link_ready  = shared_free & alloc_link_valid;
  assign writer_link_ready = shared_free & writer_link_valid & ~alloc_link_valid;

  assign shared_valid = alloc_link_ready | writer_link_ready;
  assign shared_write = alloc_link_valid ? alloc_link_write : 1'b1;
  assign shared_id    = alloc_link_valid ? alloc_link_id : writer_link_id;
  assign shared_entry = alloc_link_valid ? alloc_link_entry : writer_link_entry;

  // ==========================================================================
  // Bank pins
  // ==========================================================================

  logic [7:0]   bank_enable;
  logic [7:0]   bank_write;
  logic [10:0]  bank_row [8];
  logic [38:0]  bank_wdata [8];
  logic [38:0]  bank_rdata [8];

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      logic [13:0] sweep_next;
      logic [14:0] sweep_entry;
      logic        other_enable;
      logic [10:0] other_row;
      logic [15:0] other_entry;

      sweep_next  = (bank == 7) ? {sweep_row_next, 3'd0} : {sweep_row, 3'(bank + 1)};
      sweep_entry = (sweep_row == 11'd2047 && bank == 7) ? 15'h4000 : {1'b0, sweep_next};

      if (sweeping) begin
        other_enable     = 1'b1;
        bank_write[bank] = 1'b1;
        other_row        = sweep_row;
        other_entry      = {^sweep_entry, sweep_entry};
      end else begin
        other_enable     = shared_valid & (shared_id[2:0] == bank[2:0]);
        bank_write[bank] = shared_write & ~hop_owns;
        other_row        = shared_id[13:3];
        other_entry      = shared_entry;
      end

      bank_wdata[bank] = {23'd0, other_entry};

      // The owner select settles early from registers, so the hop loop sees
      // a single mux level here.
      bank_enable[bank] = hop_owns ? hop_enable[bank] : other_enable;
      bank_row[bank]    = hop_owns ? hop_row : other_row;
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  ctw_sram_2048x39 u_link_bank0 (
    .clk     (core_clk),
    .ce_in   (bank_enable[0]),
    .we_in   (bank_write[0]),
    .addr_in (bank_row[0]),
    .wd_in   (bank_wdata[0]),
    .rd_out  (bank_rdata[0])
  );

  ctw_sram_2048x39 u_link_bank1 (
    .clk     (core_clk),
    .ce_in   (bank_enable[1]),
    .we_in   (bank_write[1]),
    .addr_in (bank_row[1]),
    .wd_in   (bank_wdata[1]),
    .rd_out  (bank_rdata[1])
  );

  ctw_sram_2048x39 u_link_bank2 (
    .clk     (core_clk),
    .ce_in   (bank_enable[2]),
    .we_in   (bank_write[2]),
    .addr_in (bank_row[2]),
    .wd_in   (bank_wdata[2]),
    .rd_out  (bank_rdata[2])
  );

  ctw_sram_2048x39 u_link_bank3 (
    .clk     (core_clk),
    .ce_in   (bank_enable[3]),
    .we_in   (bank_write[3]),
    .addr_in (bank_row[3]),
    .wd_in   (bank_wdata[3]),
    .rd_out  (bank_rdata[3])
  );

  ctw_sram_2048x39 u_link_bank4 (
    .clk     (core_clk),
    .ce_in   (bank_enable[4]),
    .we_in   (bank_write[4]),
    .addr_in (bank_row[4]),
    .wd_in   (bank_wdata[4]),
    .rd_out  (bank_rdata[4])
  );

  ctw_sram_2048x39 u_link_bank5 (
    .clk     (core_clk),
    .ce_in   (bank_enable[5]),
    .we_in   (bank_write[5]),
    .addr_in (bank_row[5]),
    .wd_in   (bank_wdata[5]),
    .rd_out  (bank_rdata[5])
  );

  ctw_sram_2048x39 u_link_bank6 (
    .clk     (core_clk),
    .ce_in   (bank_enable[6]),
    .we_in   (bank_write[6]),
    .addr_in (bank_row[6]),
    .wd_in   (bank_wdata[6]),
    .rd_out  (bank_rdata[6])
  );

  ctw_sram_2048x39 u_link_bank7 (
    .clk     (core_clk),
    .ce_in   (bank_enable[7]),
    .we_in   (bank_write[7]),
    .addr_in (bank_row[7]),
    .wd_in   (bank_wdata[7]),
    .rd_out  (bank_rdata[7])
  );

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      link_data[bank*16 +: 16] = bank_rdata[bank][15:0];
    end
  end

  // ==========================================================================
  // Allocator read data
  // ==========================================================================

  logic [7:0] alloc_bank;

  always_ff @(posedge core_clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      alloc_bank[bank] <= alloc_link_ready & (alloc_link_id[2:0] == bank[2:0]);
    end
  end

  always_comb begin
    alloc_link_data = '0;
    for (int bank = 0; bank < 8; bank++) begin
      alloc_link_data = alloc_link_data | (link_data[bank*16 +: 14] & {14{alloc_bank[bank]}});
    end
  end

endmodule
