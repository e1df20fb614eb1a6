// ============================================================================
// dpll_phase_detector.sv - reference pre-divider, timestamp and edge count
// ============================================================================

module dpll_phase_detector (
  input  logic        ref_clk,
  input  logic        ref_rst_n,
  input  logic [5:0]  ref_fine,
  input  logic [15:0] ratio,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        enable,
  input  logic [5:0]  fine_first,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] time_now,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [47:0] ts,
  output logic [15:0] cnt
);

  logic [15:0] ratio_last;
  logic [15:0] divide_count;
  logic        divided_edge;
  logic        edge_toggle;
  logic [5:0]  fine_held;
  logic [15:0] count_held;
  logic        ratio_clk;
  logic        held_load;
  logic        held_clk;

  logic        sample_enable;
  logic        rise_sample;
  logic        fall_sample;
  logic        rise_previous;
  logic        fall_previous;
  logic        fall_delayed;
  logic        code_early;
  logic        code_rising;
  logic        chosen_change;
  logic        load_pending;
  logic [41:0] edge_cycle;
  logic        outputs_clear;
  logic        output_load;
  logic        output_clk;

  // ratio, held in sys_clk
  // It loads only while the input is disabled (the sys_clk reset clears the
  // enable too), when the reference domain is held in reset. The domain
  // leaves reset at the second ref_clk edge after the enable at the
  // earliest, so the divider reads a static value and needs no synchronizer.
  clock_gate u_ratio_gate (
    .clk     (clk),
    .enable  (!enable),
    .scan_en (scan_en),
    .gclk    (ratio_clk)
  );

  always_ff @(posedge ratio_clk) begin
    if (ratio == 16'd0)
      ratio_last <= 16'd0;
    else
      ratio_last <= ratio - 16'd1;
  end

  // pre-divider
  assign divided_edge = (divide_count == ratio_last);

  always_ff @(posedge ref_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      divide_count <= '0;
      edge_toggle  <= 1'b0;
    end else if (divided_edge) begin
      divide_count <= '0;
      edge_toggle  <= ~edge_toggle;
    end else begin
      divide_count <= divide_count + 16'd1;
    end
  end

  // held code and count
  // The gate is open while the clear is low, so that a simulator that
  // starts with the clear already low still clears the bank at clock edges.
  // The load condition stays inside the block because the gate also passes
  // the edge at which the clear ends, where the bank must hold.
  assign held_load = !ref_rst_n || divided_edge;

  clock_gate u_held_gate (
    .clk     (ref_clk),
    .enable  (held_load),
    .scan_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk or negedge ref_rst_n) begin
    if (!ref_rst_n) begin
      fine_held  <= '0;
      count_held <= '0;
    end else if (divided_edge) begin
      fine_held  <= ref_fine;
      count_held <= count_held + 16'd1;
    end
  end

  // toggle samplers, half a cycle apart
  assign sample_enable = rst_n & enable;

  sync_cell #(
    .FALLING_FIRST (1'b0),
    .ASYNC_CLEAR   (1'b0)
  ) u_sample_rise (
    .clk   (clk),
    .rst_n (sample_enable),
    .d     (edge_toggle),
    .q     (rise_sample)
  );

  sync_cell #(
    .FALLING_FIRST (1'b1),
    .ASYNC_CLEAR   (1'b0)
  ) u_sample_fall (
    .clk   (clk),
    .rst_n (sample_enable),
    .d     (edge_toggle),
    .q     (fall_sample)
  );

  // sampler chosen by the fine code
  // The rising-edge sampler takes the 32 codes from fine_first on, and the
  // falling-edge sampler the others. An early code (below fine_first) meets
  // the falling edge in the middle of its own cycle, a cycle ahead of the
  // late codes, so its change is taken one register later, and every chosen
  // change shows in cycle k+2. A falling sample changes in cycle k+1 only
  // for an edge in the first half of cycle k, whose held code has settled
  // by the end of cycle k+1, so a stale code never selects it.
  assign code_early  = fine_held < fine_first;
  assign code_rising = !code_early && 7'(fine_held) < 7'(fine_first) + 7'd32;

  always_comb begin
    if (code_early)
      chosen_change = fall_previous ^ fall_delayed;
    else if (code_rising)
      chosen_change = rise_sample ^ rise_previous;
    else
      chosen_change = fall_sample ^ fall_previous;
  end

  // edge cycle k, three cycles back from the load
  assign edge_cycle = time_now[47:6] - 42'd3;

  // change seen in cycle k+2, outputs loaded for cycle k+4
  always_ff @(posedge clk) begin
    if (!sample_enable) begin
      rise_previous <= 1'b0;
      fall_previous <= 1'b0;
      fall_delayed  <= 1'b0;
      load_pending  <= 1'b0;
    end else begin
      rise_previous <= rise_sample;
      fall_previous <= fall_sample;
      fall_delayed  <= fall_previous;
      load_pending  <= chosen_change;
    end
  end

  // Outputs, clocked only in the load cycle and to clear them. The gate is
  // written here because its enable reads the sys_clk reset, which passes
  // the reset synchronizer's test bypass and so reads the ports test_mode
  // and rst_n; synthesis infers no gate for such an enable (run 040).
  // A disabled unit clocks its outputs only while they are not yet zero.
  // Testing the outputs themselves, not a flag, needs no register and
  // clears any power-up value exactly as release 1.3 does.
  assign outputs_clear = (ts == '0) && (cnt == '0);
  assign output_load   = (!sample_enable && !outputs_clear) || load_pending;

  clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_load),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!sample_enable) begin
      ts  <= '0;
      cnt <= '0;
    end else begin
      ts  <= {edge_cycle, fine_held};
      cnt <= count_held;
    end
  end

endmodule
