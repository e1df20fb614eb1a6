// ==============================================================================
// mult24_third_tb.sv - every Q2 / 3 product of the multiplier
// ==============================================================================

module mult24_third_tb;

  // floor(2^24 / 3)
  localparam logic [23:0] THIRD = 24'd5592405;

  logic        clk = 1'b0;
  logic [23:0] a;
  logic [23:0] b;
  logic [47:0] product;

  dpll_mult24 u_mult (
    .clk     (clk),
    .a       (a),
    .b       (b),
    .product (product)
  );

  int errors = 0;

  // The product leaves one clock edge after its operands
  task automatic check(input string field, input int value, input logic [23:0] operand);
    logic [47:0] expected;
    expected = 48'(longint'(value) * longint'(THIRD));
    a = THIRD;
    b = operand;
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    if (product !== expected) begin
      errors++;
      if (errors <= 8)
        $display("MISMATCH %s = %0d: product %h, expected %h", field, value, product, expected);
    end
  endtask

  initial begin
    for (int value = 0; value < (1 << 8); value++)
      check("Q2H", value, {16'd0, 8'(value)});
    for (int value = 0; value < (1 << 23); value++)
      check("Q2L", value, {1'b0, 23'(value)});

    if (errors == 0)
      $display("MULT24 THIRD PASS: %0d Q2H and %0d Q2L values", 1 << 8, 1 << 23);
    else
      $display("MULT24 THIRD FAIL: %0d of %0d values differ", errors, (1 << 8) + (1 << 23));
    $finish;
  end

endmodule
