// ==============================================================================
// fine_saturation_check.sv - fine words against the sat80 and pos rules
// ==============================================================================

module fine_saturation_check (
  input logic        clk,
  input logic        track_update,
  input logic [3:0]  fine_check,
  input logic [4:0]  est_load,
  input logic        step_due,
  input logic        block_held,
  input logic [63:0] write0,
  input logic [63:0] write1,
  input logic [57:0] acc0_raw,
  input logic [31:0] low11,
  input logic [31:0] low12,
  input logic [57:0] low22,
  input logic [57:0] hold11,
  input logic [57:0] hold22,
  input logic [31:0] fine,
  input logic [47:0] cov_fine,
  input logic [47:0] fine22,
  input logic [23:0] fine_d
);

  localparam logic signed [57:0] WORD_MAX = (58'sd1 <<< 47) - 58'sd1;
  localparam logic signed [57:0] WORD_MIN = -(58'sd1 <<< 47);

  localparam logic [3:0] CHECK_ALWAYS   = 4'd1;
  localparam logic [3:0] CHECK_TRACK    = 4'd2;
  localparam logic [3:0] CHECK_STEP_COV = 4'd3;
  localparam logic [3:0] CHECK_STEP_22  = 4'd4;
  localparam logic [3:0] CHECK_NEW_22   = 4'd5;
  localparam logic [3:0] CHECK_NEW_D    = 4'd6;
  localparam logic [3:0] CHECK_NEW_11   = 4'd7;
  localparam logic [3:0] CHECK_NEW_12   = 4'd8;

  localparam int DEST_FINE = 20;

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  // Slot protocol
  // No fine word is loaded or written by an accumulator while a fine check
  // is in the microinstruction. fine_schedule.sby proves it of the sequencer.
  logic checking;

  assign checking = fine_check != 4'd0;

  always_comb begin
    if (checking) begin
      assume (!(est_load[4] && est_load[3:0] >= 4'd9 && est_load[3:0] <= 4'd12));
      assume (!write0[DEST_FINE] && !write1[DEST_FINE]);
    end
  end

  // Range of the running sum
  logic above;
  logic below;
  logic negative;
  logic moves;

  assign above    = signed'(acc0_raw) > WORD_MAX;
  assign below    = signed'(acc0_raw) < WORD_MIN;
  assign negative = signed'(acc0_raw) < 58'sd0;
  assign moves    = step_due && !block_held;

  // Next fine words by the rules
  logic [31:0] fine_rule;
  logic [23:0] fine11_rule;
  logic [23:0] fine12_rule;
  logic [47:0] fine22_rule;
  logic [23:0] fine_d_rule;

  always_comb begin
    fine_rule   = fine;
    fine11_rule = cov_fine[23:0];
    fine12_rule = cov_fine[47:24];
    fine22_rule = fine22;
    fine_d_rule = fine_d;

    case (fine_check)
      CHECK_ALWAYS, CHECK_TRACK: begin
        if (fine_check == CHECK_ALWAYS || track_update)
          fine_rule = above ? '1 : below ? '0 : fine;
      end
      CHECK_STEP_COV: begin
        if (moves) begin
          fine11_rule = signed'(hold11) < 58'sd0 ? '0 : low11[23:0];
          fine12_rule = low12[23:0];
        end
      end
      CHECK_STEP_22: begin
        if (moves)
          fine22_rule = signed'(hold22) < 58'sd0 ? '0 : low22[47:0];
      end
      CHECK_NEW_22: begin
        if (track_update)
          fine22_rule = above ? '1 : negative ? '0 : low22[47:0];
      end
      CHECK_NEW_D: begin
        if (track_update)
          fine_d_rule = above ? '1 : below ? '0 : low12[23:0];
      end
      CHECK_NEW_11: begin
        if (track_update)
          fine11_rule = above ? '1 : negative ? '0 : low11[23:0];
      end
      CHECK_NEW_12: begin
        if (track_update)
          fine12_rule = above ? '1 : below ? '0 : low12[23:0];
      end
      default: ;
    endcase
  end

  // Compared one cycle later
  logic        compare = 1'b0;
  logic [31:0] fine_expected;
  logic [47:0] cov_fine_expected;
  logic [47:0] fine22_expected;
  logic [23:0] fine_d_expected;

  always_ff @(posedge clk) begin
    compare           <= started && checking;
    fine_expected     <= fine_rule;
    cov_fine_expected <= {fine12_rule, fine11_rule};
    fine22_expected   <= fine22_rule;
    fine_d_expected   <= fine_d_rule;
  end

  always_comb begin
    if (compare) begin
      assert (fine == fine_expected);
      assert (cov_fine == cov_fine_expected);
      assert (fine22 == fine22_expected);
      assert (fine_d == fine_d_expected);
    end
  end

endmodule
