// ============================================================================
// ungate_orphan_gate.sv - a written clock gate whose clock leaves the module
// ============================================================================

module ungate_orphan_gate (
  input  logic clk,
  input  logic load,
  input  logic scan_en,
  output logic bank_clk
);

  clock_gate u_bank_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

endmodule
