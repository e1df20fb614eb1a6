// ============================================================================
// ungate_cleared_bank.sv - a gated bank with an asynchronous clear
// ============================================================================

module ungate_cleared_bank (
  input  logic       clk,
  input  logic       clear_n,
  input  logic       load,
  input  logic       scan_en,
  input  logic [7:0] d,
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
    if (!clear_n) begin
      q <= '0;
    end else if (load) begin
      q <= d;
    end
  end

endmodule
