// ==============================================================================
// old_sample_check.sv - mutant old_sample against its readers
// ==============================================================================

module old_sample_check #(
  parameter int LOAD_ROW = -1
) ();

  logic clk;
  logic rst_n;
  logic started = 1'b0;
  logic [47:0] mutant_old_sample;

  assign clk   = troyes_dpll.u_sequencer.clk;
  assign rst_n = troyes_dpll.u_sequencer.rst_n;

  // reset in the first cycle
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // History read data, taken in every cycle or in LOAD_ROW
  always_ff @(posedge clk) begin
    if (LOAD_ROW < 0
        || (troyes_dpll.u_sequencer.ctl_valid && troyes_dpll.u_sequencer.ctl_row == 7'(LOAD_ROW)))
      mutant_old_sample <= troyes_dpll.u_datapath.hist_rdata[47:0];
  end

  // Every place that reads old_sample
  logic old_sample_read;

  assign old_sample_read =
      troyes_dpll.u_datapath.acc0_base_hot[troyes_dpll.u_datapath.OP_OLD_SAMPLE]
      || troyes_dpll.u_datapath.acc1_base_hot[troyes_dpll.u_datapath.OP_OLD_SAMPLE]
      || troyes_dpll.u_datapath.acc0_second_hot[troyes_dpll.u_datapath.OP_OLD_SAMPLE]
      || troyes_dpll.u_datapath.acc1_second_hot[troyes_dpll.u_datapath.OP_OLD_SAMPLE];

  always_comb begin
    if (started && old_sample_read)
      assert (mutant_old_sample == troyes_dpll.u_datapath.old_sample);
  end

endmodule
