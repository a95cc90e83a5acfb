// ============================================================================
// fakeram_256x128.sv  256x128 macro model with link fault injection
// ============================================================================

module fakeram_256x128 (
  output logic [127:0]   rd_out,
  input  logic [7:0]     addr_in,
  input  logic           we_in,
  input  logic [127:0]   wd_in,
  input  logic           clk,
  input  logic           ce_in
);

  import ctw_tb_pkg::*;
  import f0_link_probe_pkg::*;

  logic [127:0] mem [256];

  // ==========================================================================
  // Instance kind
  // ==========================================================================

  // Only the link banks serve the bench's fault injection, which names a
  // segment by row ID[13:6] and field ID[5:3] of its word. The bank number
  // follows u_link_bank in the instance path, which the flattened netlists
  // keep in their escaped names.
  string instance_name;
  bit    link_bank;
  int    bank_number;

  initial begin
    instance_name = $sformatf("%m");
    bank_number   = link_bank_of(instance_name);
    link_bank     = bank_number >= 0;
    if (link_bank) link_register(bank_number);
  end

  // ==========================================================================
  // Access
  // ==========================================================================

  function automatic logic [127:0] read_word(logic [7:0] row);
    logic [127:0] word;
    logic [2:0]   field;
    word  = mem[row];
    field = link_flip_row[2:0];
    if (link_bank && link_flip_armed && row == link_flip_row[10:3] && word[16 * field +: 16] == link_flip_match) begin
      word[16 * field +: 16] = word[16 * field +: 16] ^ link_flip_mask[15:0];
      link_flip_count++;
    end
    return word;
  endfunction

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if (link_bank && $isunknown({we_in, addr_in})) fail($sformatf("%m: enabled with unknown address or write enable"));
      if (link_bank) link_access(bank_number, we_in === 1'b1, int'(addr_in), mem[addr_in], wd_in);
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= link_bank ? read_word(addr_in) : mem[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
