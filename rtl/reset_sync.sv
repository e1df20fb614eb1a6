// ============================================================================
// reset_sync.sv - reset synchronizer with hold and test bypass
// ============================================================================

module reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic hold_n,
  input  logic rst_n_in,
  output logic rst_n
);

  logic clear_n;
  logic synced_n;

  // hold asserts at once, masked for scan
  assign clear_n = hold_n | test_mode;

  sync_cell u_sync (
    .clk   (clk),
    .rst_n (clear_n),
    .d     (rst_n_in),
    .q     (synced_n)
  );

  // port reset straight through in test mode
  // A kit mux keeps the test bypass one cell, so synthesis never folds the
  // port reset into the logic of every register behind it.
  sg13g2_mux2_1 u_bypass (
    .X  (rst_n),
    .A0 (synced_n),
    .A1 (rst_n_in),
    .S  (test_mode)
  );

endmodule
