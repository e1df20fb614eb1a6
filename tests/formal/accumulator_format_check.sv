// ==============================================================================
// accumulator_format_check.sv - word saturation and running sum of a stage
// ==============================================================================

module accumulator_format_check (
  input logic        clk,
  input logic        rst_n,
  input logic [41:0] ctl,
  input logic [57:0] total,
  input logic [57:0] result,
  input logic [57:0] raw
);

  localparam logic signed [57:0] WORD_MAX = (58'sd1 <<< 47) - 58'sd1;
  localparam logic signed [57:0] WORD_MIN = -(58'sd1 <<< 47);
  localparam logic signed [57:0] CLAMP_MIN = -(58'sd1 <<< 57) + (58'sd1 <<< 47);

  localparam logic [2:0] FORMAT_SAT48    = 3'd1;
  localparam logic [2:0] FORMAT_DIAGONAL = 3'd6;

  // Row in its accumulate stage, one cycle after its microinstruction
  logic sat48_row    = 1'b0;
  logic diagonal_row = 1'b0;
  logic update_row   = 1'b0;

  always_ff @(posedge clk) begin
    sat48_row    <= ctl[29:27] == FORMAT_SAT48;
    diagonal_row <= ctl[29:27] == FORMAT_DIAGONAL;
    update_row   <= rst_n && ctl[41] && !ctl[40];
  end

  // sat(x, 48) and pos(x) of the running sum
  logic signed [57:0] sum;
  logic signed [57:0] sat48;
  logic signed [57:0] pos;

  assign sum   = signed'(total);
  assign sat48 = sum > WORD_MAX ? WORD_MAX : sum < WORD_MIN ? WORD_MIN : sum;
  assign pos   = sum > WORD_MAX ? WORD_MAX : sum < 58'sd0 ? 58'sd0 : sum;

  // The clamp compares the sum less 2^47 - 1 in 58 bits, which wraps for a
  // sum within 2^47 of -2^57, so pos is checked from CLAMP_MIN up.
  always_comb begin
    if (sat48_row)
      assert (result == sat48);
    if (diagonal_row && sum >= CLAMP_MIN)
      assert (result == pos);
  end

  // The running sum keeps the unsaturated sum that the fine checks test
  logic        landing = 1'b0;
  logic [57:0] landing_sum;

  always_ff @(posedge clk) begin
    landing     <= update_row;
    landing_sum <= total;
  end

  always_comb begin
    if (landing)
      assert (raw == landing_sum);
  end

endmodule
