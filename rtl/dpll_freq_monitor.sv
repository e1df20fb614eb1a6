// ============================================================================
// dpll_freq_monitor.sv - time-shared reference frequency monitor
// ============================================================================

module dpll_freq_monitor (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              mon_active,
  input  logic [3:0]        mon_input,
  input  logic [3:0]        mon_cycle,
  input  logic [16*48-1:0]  ts_all,
  input  logic [16*16-1:0]  cnt_all,
  input  logic [15:0]       ref_enable,
  output logic [7:0]        gains_addr,
  input  logic [31:0]       gains_rdata,
  output logic              mem_men,
  output logic              mem_wen,
  output logic              mem_ren,
  output logic [7:0]        mem_addr,
  output logic [47:0]       mem_din,
  input  logic [47:0]       mem_dout,
  output logic [15:0]       qualified,
  output logic [15:0]       too_fast_set
);

  localparam logic [7:0] MONITOR_BASE = 8'd160;

  // ==========================================================================
  // Turn position
  // ==========================================================================

  logic [3:0]  next_input;
  logic [1:0]  next_step;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] at_cycle;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        in_product;

  // the window always opens with input 0, turn cycle 0
  always_comb begin
    if (!mon_active) begin
      next_input = 4'd0;
      next_step  = 2'd0;
    end else begin
      next_input = (mon_cycle == 4'd15) ? mon_input + 4'd1 : mon_input;
      next_step  = mon_cycle[1:0] + 2'd1;
    end
  end

  for (genvar t = 0; t < 16; t++) begin : g_at
    assign at_cycle[t] = mon_active & (mon_cycle == 4'(t));
  end

  assign in_product = mon_active & (mon_cycle >= 4'd5) & (mon_cycle <= 4'd12);

  // monitor settings address, routed to u_gains in turn cycles 0 to 3
  always_ff @(posedge clk) begin
    if (!rst_n)
      gains_addr <= MONITOR_BASE;
    else
      gains_addr <= MONITOR_BASE + {2'b00, next_input, next_step};
  end

  // ==========================================================================
  // Snapshot and operands
  // ==========================================================================

  logic        turn_enabled;
  logic        turn_fresh;
  logic [47:0] snap_ts;
  logic [15:0] snap_cnt;
  logic [47:0] pnom;
  logic [31:0] pnom_low;
  logic [15:0] pnom_high;
  logic [31:0] tol;
  logic [5:0]  qual;
  logic [23:0] timeout;
  logic [47:0] dt;
  logic [15:0] dc;
  logic [5:0]  good_old;
  logic [23:0] idle_old;
  logic        too_fast;
  logic        dc_zero;
  logic [15:0] fresh;

  // Each turn cycle loads its own registers, which are clocked only in that
  // cycle and while in reset. The gates are written here because their
  // enables read the reset, which passes the reset synchronizer's test
  // bypass; synthesis infers no gate for an enable that reads the ports
  // through it (run 040). Turn cycle 1 loads nothing here.
  logic snapshot_load;
  logic snapshot_clk;
  logic pnom_load;
  logic pnom_clk;
  logic difference_load;
  logic difference_clk;
  logic history_load;
  logic history_clk;
  logic settings_load;
  logic settings_clk;

  assign snapshot_load   = !rst_n || at_cycle[0];
  assign pnom_load       = !rst_n || at_cycle[2];
  assign difference_load = !rst_n || at_cycle[3];
  assign history_load    = !rst_n || at_cycle[4];
  assign settings_load   = !rst_n || at_cycle[5];

  clock_gate u_snapshot_gate (
    .clk     (clk),
    .enable  (snapshot_load),
    .scan_en (scan_en),
    .gclk    (snapshot_clk)
  );

  clock_gate u_pnom_gate (
    .clk     (clk),
    .enable  (pnom_load),
    .scan_en (scan_en),
    .gclk    (pnom_clk)
  );

  clock_gate u_difference_gate (
    .clk     (clk),
    .enable  (difference_load),
    .scan_en (scan_en),
    .gclk    (difference_clk)
  );

  clock_gate u_history_gate (
    .clk     (clk),
    .enable  (history_load),
    .scan_en (scan_en),
    .gclk    (history_clk)
  );

  clock_gate u_settings_gate (
    .clk     (clk),
    .enable  (settings_load),
    .scan_en (scan_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (!rst_n) begin
      turn_enabled <= 1'b0;
      turn_fresh   <= 1'b1;
      snap_ts      <= '0;
      snap_cnt     <= '0;
    end else begin
      turn_enabled <= ref_enable[mon_input];
      turn_fresh   <= fresh[mon_input];
      snap_ts      <= ts_all[mon_input*48 +: 48];
      snap_cnt     <= cnt_all[mon_input*16 +: 16];
    end
  end

  // PNOM comes in two words, in turn cycles 2 and 3
  always_ff @(posedge pnom_clk) begin
    if (!rst_n)
      pnom_low <= '0;
    else
      pnom_low <= gains_rdata;
  end

  always_ff @(posedge difference_clk) begin
    if (!rst_n) begin
      pnom_high <= '0;
      dt        <= '0;
    end else begin
      pnom_high <= gains_rdata[15:0];
      dt        <= snap_ts - mem_dout;
    end
  end

  assign pnom = {pnom_high, pnom_low};

  always_ff @(posedge history_clk) begin
    if (!rst_n) begin
      tol      <= '0;
      dc       <= '0;
      good_old <= '0;
      idle_old <= '0;
    end else begin
      tol      <= gains_rdata;
      dc       <= snap_cnt - mem_dout[15:0];
      good_old <= mem_dout[22:17];
      idle_old <= mem_dout[46:23];
    end
  end

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      qual     <= '0;
      timeout  <= '0;
      too_fast <= 1'b0;
      dc_zero  <= 1'b0;
    end else begin
      qual     <= gains_rdata[5:0];
      timeout  <= gains_rdata[31:8];
      too_fast <= dt < ({24'd0, dc, 8'd0} + {25'd0, dc, 7'd0});
      dc_zero  <= (dc == 16'd0);
    end
  end

  // ==========================================================================
  // Products by shift and add, two bits of dc per cycle
  // ==========================================================================

  logic [2:0]  digit_index;
  logic [1:0]  digit;
  logic [46:0] pnom_product;
  logic        pnom_overflow;
  logic [47:0] tol_product;
  logic [46:0] pnom_start;
  logic [45:0] tol_start;
  logic        overflow_start;
  logic [50:0] pnom_sum;
  logic [47:0] tol_sum;

  assign digit_index = 3'(4'd12 - mon_cycle);
  assign digit       = dc[{digit_index, 1'b0} +: 2];

  assign pnom_start     = at_cycle[5] ? 47'd0 : pnom_product;
  assign tol_start      = at_cycle[5] ? 46'd0 : tol_product[45:0];
  assign overflow_start = at_cycle[5] ? 1'b0 : pnom_overflow;

  assign pnom_sum = {2'b00, pnom_start, 2'b00}
                  + (digit[1] ? {2'b00, pnom, 1'b0} : 51'd0)
                  + (digit[0] ? {3'b000, pnom} : 51'd0);
  assign tol_sum  = {tol_start, 2'b00}
                  + (digit[1] ? {15'd0, tol, 1'b0} : 48'd0)
                  + (digit[0] ? {16'd0, tol} : 48'd0);

  // dc x PNOM only matters below 2^47, so the overflow is sticky.  Every
  // partial dc x TOL is below 2^46 before the last shift, so 48 bits hold it.
  // clocked only in the product cycles and while in reset, as above
  logic product_load;
  logic product_clk;

  assign product_load = !rst_n || in_product;

  clock_gate u_product_gate (
    .clk     (clk),
    .enable  (product_load),
    .scan_en (scan_en),
    .gclk    (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (!rst_n) begin
      pnom_product  <= '0;
      pnom_overflow <= 1'b0;
      tol_product   <= '0;
    end else begin
      pnom_product  <= pnom_sum[46:0];
      pnom_overflow <= overflow_start | (pnom_sum[50:47] != 4'd0);
      tol_product   <= tol_sum;
    end
  end

  // ==========================================================================
  // Counts and verdict
  // ==========================================================================

  logic [5:0]  good_next;
  logic [23:0] idle_next;
  logic        qualifies;
  logic        timed_out;
  logic [5:0]  qual_least;
  logic [48:0] deviation;
  logic        outside;
  logic        bad;
  logic        judged;
  logic [5:0]  good_new;
  logic [23:0] idle_new;
  logic        qualified_new;

  assign qual_least = (qual == 6'd0) ? 6'd1 : qual;

  // The counts of turn cycle 6 and the deviation of cycle 13 are clocked only
  // in their cycle and while in reset, as above; the two flags of cycle 7
  // are under the four bits that a gate pays for.
  logic count_load;
  logic count_clk;
  logic deviation_load;
  logic deviation_clk;

  assign count_load     = !rst_n || at_cycle[6];
  assign deviation_load = !rst_n || at_cycle[13];

  clock_gate u_count_gate (
    .clk     (clk),
    .enable  (count_load),
    .scan_en (scan_en),
    .gclk    (count_clk)
  );

  clock_gate u_deviation_gate (
    .clk     (clk),
    .enable  (deviation_load),
    .scan_en (scan_en),
    .gclk    (deviation_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      good_next <= '0;
      idle_next <= '0;
    end else begin
      good_next <= (good_old == 6'd63) ? 6'd63 : good_old + 6'd1;
      idle_next <= (idle_old == 24'hFF_FFFF) ? idle_old : idle_old + 24'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qualifies <= 1'b0;
      timed_out <= 1'b0;
    end else if (at_cycle[7]) begin
      qualifies <= good_next >= qual_least;
      timed_out <= idle_next > timeout;
    end
  end

  always_ff @(posedge deviation_clk) begin
    if (!rst_n)
      deviation <= '0;
    else
      deviation <= {1'b0, dt} - {2'b00, pnom_product};
  end

  // |dt - dc x PNOM| > dc x TOL
  assign outside = ($signed(deviation) > $signed({1'b0, tol_product}))
                 | ($signed(deviation) < -$signed({1'b0, tol_product}));

  assign bad    = too_fast | pnom_overflow | outside;
  assign judged = ~turn_fresh & ~dc_zero;

  always_comb begin
    if (turn_fresh) begin
      good_new      = 6'd0;
      idle_new      = 24'd0;
      qualified_new = 1'b0;
    end else if (dc_zero) begin
      idle_new      = idle_next;
      good_new      = timed_out ? 6'd0 : good_old;
      qualified_new = timed_out ? 1'b0 : qualified[mon_input];
    end else begin
      idle_new      = 24'd0;
      good_new      = bad ? 6'd0 : good_next;
      qualified_new = ~bad & qualifies;
    end
  end

  // ==========================================================================
  // Input state
  // ==========================================================================

  logic turn_update;

  assign turn_update = at_cycle[14] & turn_enabled & ref_enable[mon_input];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qualified    <= '0;
      fresh        <= '1;
      too_fast_set <= '0;
    end else begin
      for (int n = 0; n < 16; n++) begin
        if (!ref_enable[n]) begin
          qualified[n]    <= 1'b0;
          fresh[n]        <= 1'b1;
          too_fast_set[n] <= 1'b0;
        end else if (turn_update && mon_input == 4'(n)) begin
          qualified[n]    <= qualified_new;
          fresh[n]        <= 1'b0;
          too_fast_set[n] <= judged & too_fast;
        end else begin
          too_fast_set[n] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // u_monitor port
  // ==========================================================================

  // Reads go out in turn cycles 1 and 2: the window start is known only
  // from mon_active in its first cycle, and the port is driven by registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_men  <= 1'b0;
      mem_wen  <= 1'b0;
      mem_ren  <= 1'b0;
      mem_addr <= '0;
      mem_din  <= '0;
    end else begin
      mem_men <= 1'b0;
      mem_wen <= 1'b0;
      mem_ren <= 1'b0;
      if ((at_cycle[0] || at_cycle[1]) && ref_enable[mon_input]) begin
        mem_men  <= 1'b1;
        mem_ren  <= 1'b1;
        mem_addr <= {mon_input, 3'd0, mon_cycle[0]};
      end
      if (at_cycle[13] && turn_enabled) begin
        mem_men  <= 1'b1;
        mem_wen  <= 1'b1;
        mem_addr <= {mon_input, 4'd0};
        mem_din  <= snap_ts;
      end
      if (turn_update) begin
        mem_men  <= 1'b1;
        mem_wen  <= 1'b1;
        mem_addr <= {mon_input, 4'd1};
        mem_din  <= {1'b0, idle_new, good_new, qualified_new, snap_cnt};
      end
    end
  end

endmodule
