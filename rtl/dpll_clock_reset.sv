// ============================================================================
// dpll_clock_reset.sv - clock roots, cfg_clk divider and resets
// ============================================================================

module dpll_clock_reset (
  input  logic        sys_clk,
  input  logic        scan_clk,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        rst_n,
  input  logic        cfg_rst_n,
  input  logic [15:0] ref_clk,
  input  logic [15:0] cfg_ref_enable,
  output logic        sys_clk_root,
  output logic        cfg_clk_root,
  output logic [15:0] ref_clk_root,
  output logic        cfg_clk_o,
  output logic        sys_rst_n,
  output logic        cfg_rst_n_sync,
  output logic        cfg_sys_rst_n,
  output logic [15:0] ref_enable_sys,
  output logic [15:0] ref_rst_n
);

  logic cfg_reset_seen_n;
  logic hold_request;
  logic divider_hold;
  logic cfg_clear_n;
  logic [3:0] clear_delay;
  logic cfg_divider;
  logic cfg_clk_divided;
  logic cfg_reset_synced_n;
  logic cfg_copy_clear_n;

  // sys_clk root
  clock_mux u_sys_clock_mux (
    .clk0   (sys_clk),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (sys_clk_root)
  );

  // sys_clk reset
  reset_sync u_sys_reset (
    .clk       (sys_clk_root),
    .test_mode (test_mode),
    .hold_n    (1'b1),
    .rst_n_in  (rst_n),
    .rst_n     (sys_rst_n)
  );

  // cfg_rst_n seen in sys_clk
  sync_cell u_cfg_reset_in_sys (
    .clk   (sys_clk_root),
    .rst_n (1'b1),
    .d     (cfg_rst_n),
    .q     (cfg_reset_seen_n)
  );

  // divider hold
  // The divider stops at once from the synchronized resets, but the
  // asynchronous clear of the cfg_clk domain comes from registers, so that
  // it cannot glitch when one reset rises as the other falls.  The clear is
  // released one sys_clk cycle before the first cfg_clk edge.
  assign hold_request = ~sys_rst_n & ~cfg_reset_seen_n;

  always_ff @(posedge sys_clk_root) begin
    divider_hold <= hold_request;
  end

  // The clear holds while the divider is held and for four sys_clk cycles
  // after it, so the cfg_clk registers also take it at the first two
  // cfg_clk edges. A simulator that starts with the clear already low, and
  // so sees no falling edge on it, then still clears them on those edges.
  always_ff @(posedge sys_clk_root) begin
    if (hold_request)
      clear_delay <= '0;
    else
      clear_delay <= {clear_delay[2:0], 1'b1};
  end

  assign cfg_clear_n = clear_delay[3];

  // cfg_clk divider
  always_ff @(posedge sys_clk_root) begin
    if (hold_request || divider_hold)
      cfg_divider <= 1'b0;
    else
      cfg_divider <= ~cfg_divider;
  end

  clock_buffer u_cfg_clock_buffer (
    .clk_in  (cfg_divider),
    .clk_out (cfg_clk_divided)
  );

  clock_mux u_cfg_clock_mux (
    .clk0   (cfg_clk_divided),
    .clk1   (scan_clk),
    .select (test_mode),
    .clk    (cfg_clk_root)
  );

  assign cfg_clk_o = cfg_clk_root;

  // cfg_clk reset, pulsed while the divider is held
  reset_sync u_cfg_reset (
    .clk       (cfg_clk_root),
    .test_mode (test_mode),
    .hold_n    (cfg_clear_n),
    .rst_n_in  (cfg_rst_n),
    .rst_n     (cfg_reset_synced_n)
  );

  assign cfg_rst_n_sync = (divider_hold && !test_mode) ? cfg_clear_n : cfg_reset_synced_n;

  // cfg_clk copy of the sys_clk reset
  assign cfg_copy_clear_n = cfg_clear_n | test_mode;

  always_ff @(posedge cfg_clk_root or negedge cfg_copy_clear_n) begin
    if (!cfg_copy_clear_n)
      cfg_sys_rst_n <= 1'b0;
    else
      cfg_sys_rst_n <= sys_rst_n;
  end

  // input enables in sys_clk
  always_ff @(posedge sys_clk_root) begin
    if (!sys_rst_n)
      ref_enable_sys <= '0;
    else
      ref_enable_sys <= cfg_ref_enable;
  end

  // reference clock roots and resets
  for (genvar n = 0; n < 16; n++) begin : g_ref
    clock_mux u_ref_clock_mux (
      .clk0   (ref_clk[n]),
      .clk1   (scan_clk),
      .select (test_mode),
      .clk    (ref_clk_root[n])
    );

    reset_sync u_ref_reset (
      .clk       (ref_clk_root[n]),
      .test_mode (test_mode),
      .hold_n    (ref_enable_sys[n]),
      .rst_n_in  (rst_n),
      .rst_n     (ref_rst_n[n])
    );
  end

endmodule
