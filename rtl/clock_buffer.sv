// ============================================================================
// clock_buffer.sv - named buffer cell for a generated clock
// ============================================================================

module clock_buffer (
  input  logic clk_in,
  output logic clk_out
);

  sg13g2_buf_4 u_cell (
    .X (clk_out),
    .A (clk_in)
  );

endmodule
