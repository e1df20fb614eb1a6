// ============================================================================
// ungate_cleared_no_else.sv - a gated clear with no load branch
// ============================================================================

module ungate_cleared_no_else (
  input  logic       clk,
  input  logic       clear_n,
  input  logic       load,
  input  logic       scan_en,
  output logic [7:0] q
);

  logic bank_load;
  logic bank_clk;

  assign bank_load = !clear_n || load;

  clock_gate u_bank_gate (
    .clk     (clk),
    .enable  (bank_load),
    .scan_en (scan_en),
    .gclk    (bank_clk)
  );

  always_ff @(posedge bank_clk or negedge clear_n) begin
    if (!clear_n)
      q <= '0;
  end

endmodule
