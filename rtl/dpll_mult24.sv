// ============================================================================
// dpll_mult24.sv - signed 24x24 multiplier, X1 register and X2 adder
// ============================================================================

module dpll_mult24 (
  input  logic        clk,
  input  logic [23:0] a,
  input  logic [23:0] b,
  output logic [47:0] product
);

  // Sign bits of the rows are replaced by their complement and this constant,
  // the sum of -2^24 at every row weight, so no row needs sign extension.
  localparam logic [47:0] SIGN_OFFSET = 48'hAAAA_AB00_0000;

  logic [24:0] rows     [12];
  logic [47:0] tree_in  [13];
  logic [47:0] level1   [9];
  logic [47:0] level2   [6];
  logic [47:0] level3   [4];
  logic [47:0] level4   [3];
  logic [47:0] x1_sum;
  logic [47:0] x1_carry;
  logic [23:0] negate;
  logic [47:0] stage_sum;
  logic [47:0] stage_carry;

  function automatic logic [47:0] csa_sum(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    csa_sum = x ^ y ^ z;
  endfunction

  // The carry out of bit 47 falls outside the product.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [47:0] csa_carry(input logic [47:0] x, input logic [47:0] y, input logic [47:0] z);
    csa_carry = {(x[46:0] & y[46:0]) | (x[46:0] & z[46:0]) | (y[46:0] & z[46:0]), 1'b0};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Radix-4 Booth rows
  always_comb begin
    logic [24:0] multiplicand;
    logic [2:0]  digit;
    logic        one;
    logic        two;
    multiplicand = {a[23], a};
    negate = '0;
    for (int i = 0; i < 12; i++) begin
      if (i == 0) begin
        digit = {b[1:0], 1'b0};
      end else begin
        digit = b[2*i+1 -: 3];
      end
      one = digit[1] ^ digit[0];
      two = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
      if (one) begin
        rows[i] = multiplicand;
      end else if (two) begin
        rows[i] = {multiplicand[23:0], 1'b0};
      end else begin
        rows[i] = '0;
      end
      if (digit[2]) begin
        rows[i] = ~rows[i];
      end
      negate[2*i] = digit[2];
    end
  end

  // Rows at their weights
  always_comb begin
    for (int i = 0; i < 12; i++) begin
      tree_in[i] = 48'({~rows[i][24], rows[i][23:0]}) << (2 * i);
    end
    tree_in[12] = SIGN_OFFSET | {24'd0, negate};
  end

  // Carry-save tree, 13 rows to 2
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      level1[2*i]   = csa_sum(tree_in[3*i], tree_in[3*i+1], tree_in[3*i+2]);
      level1[2*i+1] = csa_carry(tree_in[3*i], tree_in[3*i+1], tree_in[3*i+2]);
    end
    level1[8] = tree_in[12];

    for (int i = 0; i < 3; i++) begin
      level2[2*i]   = csa_sum(level1[3*i], level1[3*i+1], level1[3*i+2]);
      level2[2*i+1] = csa_carry(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end

    for (int i = 0; i < 2; i++) begin
      level3[2*i]   = csa_sum(level2[3*i], level2[3*i+1], level2[3*i+2]);
      level3[2*i+1] = csa_carry(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end

    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    x1_sum   = csa_sum(level4[0], level4[1], level4[2]);
    x1_carry = csa_carry(level4[0], level4[1], level4[2]);
  end

  // X1 register
  always_ff @(posedge clk) begin
    stage_sum   <= x1_sum;
    stage_carry <= x1_carry;
  end

  // X2 carry-propagate adder
  // The product leaves unregistered. Each accumulator aligns and negates it
  // for its own terms and registers the result at the end of X2, which keeps
  // the term shift out of the accumulate stage.
  assign product = stage_sum + stage_carry;

endmodule
