// ============================================================================
// ctw_reset_sync.sv  Reset synchronizer, bypassed in scan modes
// ============================================================================

module ctw_reset_sync (
  input  logic clk,
  input  logic reset_n_raw,
  input  logic test_mode,
  output logic reset
);

  logic sync_stage1;
  logic sync_stage2;

  always_ff @(posedge clk) begin
    sync_stage1 <= !reset_n_raw;
    sync_stage2 <= sync_stage1;
  end

  // Scan modes take the reset straight from the port so that the tester controls it
  assign reset = test_mode ? !reset_n_raw : sync_stage2;

endmodule
