// ============================================================================
// reset_sync.sv
// Reset pin synchronizer with test-mode bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  input  logic test_mode,
  output logic reset_n_out
);

  logic reset_n_synced;

  sync_2ff level_sync (
    .clk      (clk),
    .data_in  (reset_n_in),
    .data_out (reset_n_synced)
  );

  // Hold reset inactive in test mode so scan shift is not disturbed by the pin
  assign reset_n_out = reset_n_synced | test_mode;

endmodule
