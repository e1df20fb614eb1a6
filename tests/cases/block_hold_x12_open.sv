// ==============================================================================
// block_hold_x12_open.sv - block hold check taking X12 = -2^47 in range
// ==============================================================================

module block_hold_check ();

  localparam logic signed [57:0] ENTRY_MAX = (58'sd1 <<< 47) - 58'sd1;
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
  // in row 4, P12 and P22 in row 6, Q2 in row 11, and the two products of
  // Q2 / 3 in row 16
  logic [47:0] p11;
  logic [47:0] p12;
  logic [47:0] p22;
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
    if (row_valid && row == 7'd11)
      q2 <= troyes_dpll.u_datapath.q2;
    if (row_valid && row == 7'd16) begin
      third_high <= troyes_dpll.u_datapath.mul0_product;
      third_low  <= troyes_dpll.u_datapath.mul1_product;
    end
  end

  // Step sums
  logic signed [57:0] sum_row4;
  logic signed [57:0] sum_row6;
  logic signed [57:0] sum_row8;
  logic signed [57:0] pair_row6;

  assign sum_row4  = 58'(signed'(p11)) + 58'(q1);
  assign sum_row6  = sum_row4 + 58'(signed'(p12));
  assign sum_row8  = sum_row6 + 58'(signed'(p22));
  assign pair_row6 = 58'(signed'(p12)) + (58'(signed'(p22)) <<< 1);

  logic signed [57:0] x11;
  logic signed [57:0] x12;
  logic signed [57:0] x22;
  logic               held;

  assign x11 = sum_row8 + 58'(signed'(third_high)) + (58'(signed'(third_low)) >>> 23);
  assign x12 = pair_row6 + 58'(q2);
  assign x22 = 58'(signed'(p22)) + 58'(q2);

  assign held = x11 > ENTRY_MAX || x12 > ENTRY_MAX || x12 < -ENTRY_MAX - 58'sd1 || x22 > ENTRY_MAX;

  // Every write that waits for the step
  logic step_due;

  assign step_due = troyes_dpll.u_datapath.step_due;

  always_comb begin
    if (started) begin
      if (troyes_dpll.u_datapath.acc0_valid && troyes_dpll.u_datapath.acc0_gate == GATE_STEP)
        assert (troyes_dpll.u_datapath.gate0_open == (step_due && !held));
      if (troyes_dpll.u_datapath.acc1_valid && troyes_dpll.u_datapath.acc1_gate == GATE_STEP)
        assert (troyes_dpll.u_datapath.gate1_open == (step_due && !held));
    end
  end

  // Running sums row by row
  // A row's sum reaches the running sum two cycles after its select, unless
  // a reset met the select. Each sum is asserted as it lands, so that the
  // solver meets one addition at a time.
  logic [7:0] landing = NO_ROW;
  logic [7:0] landed  = NO_ROW;

  always_ff @(posedge clk) begin
    landing <= (rst_n && row_valid) ? {1'b0, row} : NO_ROW;
    landed  <= landing;
  end

  always_comb begin
    if (started) begin
      case (landed)
        8'd4:  assert (troyes_dpll.u_datapath.acc0_raw == sum_row4);
        8'd6:  assert (troyes_dpll.u_datapath.acc0_raw == sum_row6
                       && troyes_dpll.u_datapath.acc1_raw == pair_row6);
        8'd8:  assert (troyes_dpll.u_datapath.acc0_raw == sum_row8);
        8'd11: assert (troyes_dpll.u_datapath.acc1_raw == x12);
        8'd12: assert (troyes_dpll.u_datapath.acc1_raw == x22);
        8'd16: assert (troyes_dpll.u_datapath.acc0_raw == x11);
        default: ;
      endcase
    end
  end

endmodule
