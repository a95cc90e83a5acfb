// ============================================================================
// ctw_sram_2048x39.sv  Link bank macro wrapper
// ============================================================================

module ctw_sram_2048x39 (
  input  logic          clk,
  input  logic          ce_in,
  input  logic          we_in,
  input  logic [10:0]   addr_in,
  input  logic [38:0]   wd_in,
  output logic [38:0]   rd_out
);

  fakeram7_2048x39 u_macro (
    .clk     (clk),
    .ce_in   (ce_in),
    .we_in   (we_in),
    .addr_in (addr_in),
    .wd_in   (wd_in),
    .rd_out  (rd_out)
  );

endmodule
