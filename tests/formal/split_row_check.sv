// ==============================================================================
// split_row_check.sv - extra split write of row 95 against its readers
// ==============================================================================

module split_row_check #(
  parameter logic [6:0] EXTRA_ROW = 7'd95
) ();

  logic clk;
  logic rst_n;
  logic started = 1'b0;

  assign clk   = troyes_dpll.u_sequencer.clk;
  assign rst_n = troyes_dpll.u_sequencer.rst_n;

  // reset in the first cycle
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // Extra row through acc0's select and accumulate stages
  logic extra_select;
  logic extra_accumulate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extra_select     <= 1'b0;
      extra_accumulate <= 1'b0;
    end else begin
      extra_select     <= troyes_dpll.u_sequencer.lead_valid
                          && troyes_dpll.u_sequencer.lead_row == EXTRA_ROW;
      extra_accumulate <= extra_select;
    end
  end

  // The extra row writes split_operand and acc0's running sum with any value.
  // Each stays marked until the design writes it again.
  logic split_differs;
  logic raw_differs;
  logic split_written;

  // Only ungated writes clear a mark, which keeps block_held's data out of
  // the proof.
  assign split_written =
      (troyes_dpll.u_datapath.acc0_valid
       && troyes_dpll.u_datapath.acc0_dest == troyes_dpll.u_datapath.DS_SPLIT
       && troyes_dpll.u_datapath.acc0_gate == troyes_dpll.u_datapath.GT_ALWAYS)
      || (troyes_dpll.u_datapath.acc1_valid
       && troyes_dpll.u_datapath.acc1_dest == troyes_dpll.u_datapath.DS_SPLIT
       && troyes_dpll.u_datapath.acc1_gate == troyes_dpll.u_datapath.GT_ALWAYS);

  always_ff @(posedge clk) begin
    if (!started) begin
      split_differs <= 1'b0;
      raw_differs   <= 1'b0;
    end else if (extra_accumulate) begin
      split_differs <= 1'b1;
      raw_differs   <= 1'b1;
    end else begin
      if (split_written)
        split_differs <= 1'b0;
      if (troyes_dpll.u_datapath.u_acc0.valid && !troyes_dpll.u_datapath.u_acc0.keep_sum)
        raw_differs <= 1'b0;
    end
  end

  // Every place that reads them
  logic split_read;
  logic raw_read;

  function automatic logic split_operand_b(input logic [10:0] ctl);
    split_operand_b = ctl[0] && (ctl[10:6] == troyes_dpll.u_datapath.MB_SPLIT_HIGH
                                 || ctl[10:6] == troyes_dpll.u_datapath.MB_SPLIT_LOW);
  endfunction

  assign split_read = split_operand_b(troyes_dpll.u_datapath.mul0_ctl)
                      || split_operand_b(troyes_dpll.u_datapath.mul1_ctl);

  assign raw_read = troyes_dpll.u_datapath.acc0_base_hot[troyes_dpll.u_datapath.OP_ACC0_RAW]
                    || troyes_dpll.u_datapath.acc1_base_hot[troyes_dpll.u_datapath.OP_ACC0_RAW]
                    || troyes_dpll.u_datapath.acc0_second_hot[troyes_dpll.u_datapath.OP_ACC0_RAW]
                    || troyes_dpll.u_datapath.acc1_second_hot[troyes_dpll.u_datapath.OP_ACC0_RAW]
                    || troyes_dpll.u_datapath.block_check == troyes_dpll.u_datapath.BC_ACC0_ABOVE
                    || troyes_dpll.u_datapath.fine_check != '0;

  always_comb begin
    if (started) begin
      assert (!(split_differs && split_read));
      assert (!(raw_differs && raw_read));
    end
  end

endmodule
