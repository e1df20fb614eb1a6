// ==============================================================================
// third_operands_check.sv - operands and products of Q2 / 3
// ==============================================================================

module third_operands_check (
  input logic        clk,
  input logic [10:0] mul0_ctl,
  input logic [10:0] mul1_ctl,
  input logic [31:0] q2,
  input logic [23:0] mul0_a,
  input logic [23:0] mul0_b,
  input logic [23:0] mul1_a,
  input logic [23:0] mul1_b,
  input logic [47:0] mul0_product,
  input logic [47:0] mul1_product
);

  // floor(2^24 / 3)
  localparam logic [23:0] THIRD = 24'd5592405;

  // mul(MA_THIRD, MB_Q2_HIGH) and mul(MA_THIRD, MB_Q2_LOW)
  localparam logic [10:0] ISSUE_HIGH = {5'd17, 5'd14, 1'b1};
  localparam logic [10:0] ISSUE_LOW  = {5'd18, 5'd14, 1'b1};

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  // Issue, operand registers one cycle later, product at X2 one more
  logic        high0 = 1'b0;
  logic        low0  = 1'b0;
  logic        high1 = 1'b0;
  logic        low1  = 1'b0;
  logic        product_high0 = 1'b0;
  logic [31:0] q2_issued0;
  logic [31:0] q2_issued1;

  always_ff @(posedge clk) begin
    high0 <= started && mul0_ctl == ISSUE_HIGH;
    low0  <= started && mul0_ctl == ISSUE_LOW;
    high1 <= started && mul1_ctl == ISSUE_HIGH;
    low1  <= started && mul1_ctl == ISSUE_LOW;
    q2_issued0 <= q2;
    q2_issued1 <= q2;
    product_high0 <= high0;
  end

  // Q2H = Q2[31:24] and Q2L = Q2[23:1], both taken as positive operands
  always_comb begin
    if (high0)
      assert (mul0_a == THIRD && mul0_b == {16'd0, q2_issued0[31:24]});
    if (low0)
      assert (mul0_a == THIRD && mul0_b == {1'b0, q2_issued0[23:1]});
    if (high1)
      assert (mul1_a == THIRD && mul1_b == {16'd0, q2_issued1[31:24]});
    if (low1)
      assert (mul1_a == THIRD && mul1_b == {1'b0, q2_issued1[23:1]});
  end

  // The high product as it leaves the multiplier, proved for every Q2H
  logic [7:0] q2_high_used;

  always_ff @(posedge clk) q2_high_used <= q2_issued0[31:24];

  always_comb begin
    if (product_high0)
      assert (mul0_product == 48'(q2_high_used) * 48'(THIRD));
  end

endmodule
