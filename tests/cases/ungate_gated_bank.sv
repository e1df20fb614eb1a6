// ============================================================================
// ungate_gated_bank.sv - a bank behind a written clock gate
// ============================================================================

module ungate_gated_bank (
  input  logic       clk,
  input  logic       load,
  input  logic       scan_en,
  input  logic [7:0] d,
  output logic [7:0] q
);

  logic bank_clk;

  clock_gate u_bank_gate (
    .clk     (clk),
    .enable  (load),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    q <= d;
  end

endmodule
