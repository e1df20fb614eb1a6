// ==============================================================================
// fine_prediction_check.sv - predicted f and fine word against sat80
// ==============================================================================

module fine_prediction_check ();

  localparam logic signed [80:0] F_MAX = (81'sd1 <<< 79) - 81'sd1;
  localparam logic signed [80:0] F_MIN = -(81'sd1 <<< 79);

  logic clk;
  logic rst_n;
  logic started = 1'b0;

  assign clk   = troyes_dpll.u_datapath.clk;
  assign rst_n = troyes_dpll.u_datapath.rst_n;

  // reset in the first cycle
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // Words of the prediction, taken in the rows that read them: fine and d in
  // row 13 (FINE_LO), f in row 15 (f_pred)
  logic        row_valid;
  logic [6:0]  row;
  logic [31:0] fine;
  logic [47:0] d;
  logic [47:0] f;
  logic        fine_taken = 1'b0;
  logic        f_taken    = 1'b0;

  assign row_valid = troyes_dpll.u_sequencer.ctl_valid;
  assign row       = troyes_dpll.u_sequencer.ctl_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fine_taken <= 1'b0;
      f_taken    <= 1'b0;
    end else if (row_valid && row == 7'd13) begin
      fine       <= troyes_dpll.u_datapath.fine;
      d          <= troyes_dpll.u_datapath.est_d;
      fine_taken <= 1'b1;
      f_taken    <= 1'b0;
    end else if (row_valid && row == 7'd15 && fine_taken) begin
      f       <= troyes_dpll.u_datapath.est_f;
      f_taken <= 1'b1;
    end
  end

  // F' = sat80(F + d), F = f x 2^32 + fine
  logic signed [80:0] sum;
  logic [79:0]        predicted;

  assign sum       = 81'(signed'({f, fine})) + 81'(signed'(d));
  assign predicted = 80'(sum > F_MAX ? F_MAX : sum < F_MIN ? F_MIN : sum);

  // Row 17 checks the fine word, so both words are final in row 18.
  always_comb begin
    if (started && rst_n && row_valid && row == 7'd18 && f_taken)
      assert ({troyes_dpll.u_datapath.est_f, troyes_dpll.u_datapath.fine} == predicted);
  end

endmodule
