// ============================================================================
// dpll_time_counter.sv - 48-bit time base in fine units
// ============================================================================

module dpll_time_counter (
  input  logic        clk,
  input  logic        rst_n,
  output logic [47:0] time_now
);

  logic [41:0] cycle_count;

  // bits 5:0 stay zero, so only the cycle count is held
  always_ff @(posedge clk) begin
    if (!rst_n)
      cycle_count <= '0;
    else
      cycle_count <= cycle_count + 42'd1;
  end

  assign time_now = {cycle_count, 6'd0};

endmodule
