// ==============================================================================
// block_hold_x12_open.sv - block hold check taking X12 = -2^47 in range
// ==============================================================================

module block_hold_check ();

  localparam logic signed [79:0] ENTRY_MAX = (80'sd1 <<< 47) - 80'sd1;
  localparam logic [2:0]         GATE_STEP = 3'd4;
  localparam logic [7:0]         NO_ROW    = 8'hFF;

  logic clk;
  logic rst_n;
  logic started = 1'b0;

  assign clk   = troyes_dpll.u_datapath.clk;
  assign rst_n = troyes_dpll.u_datapath.rst_n;

  // reset in the first cycle
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // Words of the update, taken in the rows whose sums read them: P11 and Q1
  // in row 4, P12 and P22 in row 6, the fine words of P11 and P12 in row 7,
  // P22's in row 9, Q2 in row 10, and the two products of Q2 / 3 in row 16
  logic [47:0] p11;
  logic [47:0] p12;
  logic [47:0] p22;
  logic [23:0] fine11;
  logic [23:0] fine12;
  logic [47:0] fine22;
  logic [31:0] q1;
  logic [31:0] q2;
  logic [47:0] third_high;
  logic [47:0] third_low;
  logic        row_valid;
  logic [6:0]  row;

  assign row_valid = troyes_dpll.u_sequencer.ctl_valid;
  assign row       = troyes_dpll.u_sequencer.ctl_row;

  always_ff @(posedge clk) begin
    if (row_valid && row == 7'd4) begin
      p11 <= troyes_dpll.u_datapath.cov11;
      q1  <= troyes_dpll.u_datapath.q1;
    end
    if (row_valid && row == 7'd6) begin
      p12 <= troyes_dpll.u_datapath.cov12;
      p22 <= troyes_dpll.u_datapath.cov22;
    end
    if (row_valid && row == 7'd7) begin
      fine11 <= troyes_dpll.u_datapath.cov_fine[23:0];
      fine12 <= troyes_dpll.u_datapath.cov_fine[47:24];
    end
    if (row_valid && row == 7'd9)
      fine22 <= troyes_dpll.u_datapath.fine22;
    if (row_valid && row == 7'd10)
      q2 <= troyes_dpll.u_datapath.q2;
    if (row_valid && row == 7'd16) begin
      third_high <= troyes_dpll.u_datapath.mul0_product;
      third_low  <= troyes_dpll.u_datapath.mul1_product;
    end
  end

  // Word sums
  logic signed [79:0] sum_row4;
  logic signed [79:0] sum_row6;
  logic signed [79:0] sum_row8;
  logic signed [79:0] pair_row6;
  logic signed [79:0] x11_high;
  logic signed [79:0] x12_high;
  logic signed [79:0] x22_high;

  assign sum_row4  = 80'(signed'(p11)) + 80'(q1);
  assign sum_row6  = sum_row4 + 80'(signed'(p12));
  assign sum_row8  = sum_row6 + 80'(signed'(p22));
  assign pair_row6 = 80'(signed'(p12)) + (80'(signed'(p22)) <<< 1);
  assign x11_high  = sum_row8 + (80'(signed'(third_high)) >>> 12) + (80'(signed'(third_low)) >>> 35);
  assign x12_high  = pair_row6 + 80'(q2[31:12]);
  assign x22_high  = 80'(signed'(p22)) + 80'(q2[31:12]);

  // Fine sums
  logic signed [79:0] low_row7;
  logic signed [79:0] low_row9;
  logic signed [79:0] pair_low_row9;
  logic signed [79:0] x11_low;
  logic signed [79:0] x12_low;
  logic signed [79:0] x22_low;

  assign low_row7      = 80'(fine11) + 80'(fine12);
  assign low_row9      = low_row7 + 80'(fine22[47:24]);
  assign pair_low_row9 = 80'(fine12) + (80'(fine22[47:24]) <<< 1);
  assign x11_low       = low_row9 + (80'(third_high[11:0]) <<< 12) + 80'(third_low[34:11]);
  assign x12_low       = pair_low_row9 + (80'(q2[11:0]) <<< 12);
  assign x22_low       = 80'(fine22) + (80'(q2[11:0]) <<< 36);

  // The words with their fine sums' carries, as the model forms them from
  // the wide values
  logic signed [79:0] x11;
  logic signed [79:0] x12;
  logic signed [79:0] x22;
  logic               held;

  assign x11 = x11_high + (x11_low >>> 24);
  assign x12 = x12_high + (x12_low >>> 24);
  assign x22 = x22_high + (x22_low >>> 48);

  assign held = x11 > ENTRY_MAX || x12 > ENTRY_MAX || x12 < -ENTRY_MAX - 80'sd1 || x22 > ENTRY_MAX;

  // Every write that waits for the step, the step's fine words among them
  logic step_due;
  logic step_fine_row;

  assign step_due = troyes_dpll.u_datapath.step_due;
  assign step_fine_row = troyes_dpll.u_datapath.fine_check == troyes_dpll.u_datapath.FC_STEP_COV
                         || troyes_dpll.u_datapath.fine_check == troyes_dpll.u_datapath.FC_STEP_22;

  always_comb begin
    if (started) begin
      if (troyes_dpll.u_datapath.acc0_valid && troyes_dpll.u_datapath.acc0_gate == GATE_STEP)
        assert (troyes_dpll.u_datapath.gate0_open == (step_due && !held));
      if (troyes_dpll.u_datapath.acc1_valid && troyes_dpll.u_datapath.acc1_gate == GATE_STEP)
        assert (troyes_dpll.u_datapath.gate1_open == (step_due && !held));
      if (step_fine_row)
        assert (troyes_dpll.u_datapath.step_moves == (step_due && !held));
    end
  end

  // The running sums that the induction needs are left out, since this
  // input is checked by its base case alone.

endmodule
