// ==============================================================================
// track_update_check.sv - mutant track_update against its readers
// ==============================================================================

module track_update_check #(
  parameter int LOAD_CYCLE = -1
) ();

  logic clk;
  logic rst_n;
  logic started = 1'b0;
  logic mutant_track_update;

  assign clk   = troyes_dpll.u_sequencer.clk;
  assign rst_n = troyes_dpll.u_sequencer.rst_n;

  // reset in the first cycle
  always_ff @(posedge clk) started <= 1'b1;
  always_comb if (!started) assume (!rst_n);

  // The sequencer's own terms, loaded in every slot cycle or in LOAD_CYCLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mutant_track_update <= 1'b0;
    end else if (!troyes_dpll.u_sequencer.in_window
                 && (LOAD_CYCLE < 0 || troyes_dpll.u_sequencer.slot_cycle == 7'(LOAD_CYCLE))) begin
      mutant_track_update <= troyes_dpll.u_sequencer.normal_update
                             && troyes_dpll.u_sequencer.active_valid
                             && !troyes_dpll.u_sequencer.buildout_update
                             && troyes_dpll.u_sequencer.new_edge;
    end
  end

  // Every place that reads track_update
  logic gate_read;
  logic commit_read;
  logic history_read;
  logic estimator_read;

  assign gate_read =
      (troyes_dpll.u_datapath.acc0_valid
       && (troyes_dpll.u_datapath.acc0_gate == troyes_dpll.u_datapath.GT_TRACK
           || troyes_dpll.u_datapath.acc0_gate == troyes_dpll.u_datapath.GT_SAMPLE))
      || (troyes_dpll.u_datapath.acc1_valid
       && (troyes_dpll.u_datapath.acc1_gate == troyes_dpll.u_datapath.GT_TRACK
           || troyes_dpll.u_datapath.acc1_gate == troyes_dpll.u_datapath.GT_SAMPLE));
  assign commit_read = troyes_dpll.u_datapath.snap_commit || troyes_dpll.u_datapath.avg_commit;
  assign history_read = troyes_dpll.u_sequencer.normal_slot && troyes_dpll.u_sequencer.ctl_valid
                        && troyes_dpll.u_sequencer.ctl_row == 7'd16;
  assign estimator_read = troyes_dpll.u_datapath.est_store[4]
                          || troyes_dpll.u_datapath.fine_check == troyes_dpll.u_datapath.FC_TRACK
                          || troyes_dpll.u_datapath.fine_check == troyes_dpll.u_datapath.FC_NEW_22
                          || troyes_dpll.u_datapath.fine_check == troyes_dpll.u_datapath.FC_NEW_D
                          || troyes_dpll.u_datapath.fine_check == troyes_dpll.u_datapath.FC_NEW_11
                          || troyes_dpll.u_datapath.fine_check == troyes_dpll.u_datapath.FC_NEW_12
                          || troyes_dpll.u_datapath.step_advance;

  always_comb begin
    if (started && (gate_read || commit_read || history_read || estimator_read))
      assert (mutant_track_update == troyes_dpll.u_sequencer.track_update);
  end

endmodule
