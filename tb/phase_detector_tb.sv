// ============================================================================
// phase_detector_tb.sv - fine-code sweep of dpll_phase_detector
// ============================================================================

`timescale 1ns / 1ps

module phase_detector_tb;

  localparam real    SYS_PERIOD_NS = 7.518;
  localparam int     PERIOD_CYCLES = 12;
  localparam real    DRIFT_FINE    = 0.1;
  localparam real    FINE_VALID_NS = 2.0;
  localparam int     FIRST_CHECKED = 4;

  // --------------------------------------------------------------------------
  // Device
  // --------------------------------------------------------------------------

  logic        ref_clk = 1'b0;
  logic        ref_rst_n = 1'b0;
  logic [5:0]  ref_fine = '0;
  logic [15:0] ratio = 16'd1;
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        enable = 1'b0;
  logic [5:0]  fine_split;
  logic [47:0] time_now = '0;
  wire  [47:0] ts;
  wire  [15:0] cnt;

  dpll_phase_detector dut (
    .ref_clk    (ref_clk),
    .ref_rst_n  (ref_rst_n),
    .ref_fine   (ref_fine),
    .ratio      (ratio),
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .enable     (enable),
    .fine_first (fine_split),
    .time_now   (time_now),
    .ts         (ts),
    .cnt        (cnt)
  );

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  real toggle_ns;
  real offset_ns;
  int  split;
  int  edges;
  real period_ns;
  real period_fine;

  initial begin
    if (!$value$plusargs("toggle_ns=%f", toggle_ns))
      toggle_ns = 0.2;
    if (!$value$plusargs("offset_ns=%f", offset_ns))
      offset_ns = 0.3;
    if (!$value$plusargs("split=%d", split))
      split = 9;
    if (!$value$plusargs("edges=%d", edges))
      edges = 1300;
    fine_split = 6'(split);
    period_ns = (PERIOD_CYCLES + DRIFT_FINE / 64.0) * SYS_PERIOD_NS;
    period_fine = PERIOD_CYCLES * 64.0 + DRIFT_FINE;
    $display("phase detector: toggle delay %.3f ns, codes %.3f ns late, split %0d, %0d edges",
             toggle_ns, offset_ns, split, edges);
  end

  // --------------------------------------------------------------------------
  // sys_clk and time counter
  // --------------------------------------------------------------------------

  // Rising edge n at n periods; the counter reads 64n in cycle n.
  longint cycle = -1;

  initial begin
    forever begin
      clk = 1'b1;
      cycle++;
      time_now <= 48'(cycle * 64);
      #(SYS_PERIOD_NS / 2.0);
      clk = 1'b0;
      #(SYS_PERIOD_NS / 2.0);
    end
  end

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------

  // Edge i is at start + i x period. Its code is the position of the edge
  // plus the offset within the sys_clk cycle, and the toggle reaches the
  // samplers the toggle delay after the edge, so the reference clock of the
  // device is that late.
  real start_ns = 200.3;
  bit  seen_code [64];
  int  driven = 0;

  function automatic int code_of(input real when_ns);
    real position;
    position = (when_ns + offset_ns) / SYS_PERIOD_NS;
    return int'($floor((position - $floor(position)) * 64.0));
  endfunction

  task automatic wait_until(input real when_ns);
    if (when_ns > $realtime)
      #(when_ns - $realtime);
  endtask

  initial begin
    real edge_ns;
    foreach (seen_code[c])
      seen_code[c] = 1'b0;
    #1;

    // two reference edges load the ratio while the domain is held in reset
    for (int i = 0; i < 3; i++) begin
      wait_until(20.0 + 40.0 * i);
      ref_clk = 1'b1;
      wait_until(40.0 + 40.0 * i);
      ref_clk = 1'b0;
    end
    wait_until(150.0);
    ref_rst_n = 1'b1;
    rst_n = 1'b1;
    enable = 1'b1;

    for (int i = 0; i < edges; i++) begin
      edge_ns = start_ns + i * period_ns;
      wait_until(edge_ns + toggle_ns - FINE_VALID_NS);
      ref_fine = 6'(code_of(edge_ns));
      wait_until(edge_ns + toggle_ns);
      ref_clk = 1'b1;
      driven = i + 1;
      #0.02;
      ref_fine = ref_fine + 6'd29;
      wait_until(edge_ns + toggle_ns + period_ns / 2.0);
      ref_clk = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Timestamps
  // --------------------------------------------------------------------------

  int     errors = 0;
  string  first_error = "";
  int     stamped = 0;
  real    worst = 0.0;
  logic [47:0] last_ts;
  logic [15:0] last_cnt = '0;

  task automatic fail(input string reason);
    errors++;
    if (errors == 1)
      first_error = reason;
    $display("[cycle %0d] ERROR %s", cycle, reason);
  endtask

  always @(negedge clk) begin
    longint step;
    real    error;
    int     code;
    if (rst_n && cnt !== last_cnt) begin
      if (cnt !== last_cnt + 16'd1)
        fail($sformatf("edge count moves from %0d to %0d", last_cnt, cnt));
      code = int'(ts[5:0]);
      if (cnt > FIRST_CHECKED) begin
        step = longint'($signed(ts - last_ts));
        error = real'(step) - period_fine;
        if (error < 0.0)
          error = -error;
        if (error > worst)
          worst = error;
        if (error >= 32.0)
          fail($sformatf("edge %0d (code %0d, last code %0d) stamped %0d fine units after the last, the period is %.1f",
                         cnt, code, int'(last_ts[5:0]), step, period_fine));
        seen_code[code] = 1'b1;
      end
      stamped++;
      last_ts = ts;
      last_cnt = cnt;
    end
  end

  initial begin
    int missing;
    #1;
    wait (driven == edges);
    #(4.0 * period_ns);
    missing = 0;
    foreach (seen_code[c])
      if (!seen_code[c])
        missing++;
    if (missing > 0)
      fail($sformatf("%0d of the 64 codes were never stamped", missing));
    if (stamped < edges - 1)
      fail($sformatf("%0d of %0d edges stamped", stamped, edges));
    $display("%0d edges stamped, largest step error %.2f fine units", stamped, worst);
    if (errors == 0)
      $display("PHASE DETECTOR PASS");
    else
      $display("PHASE DETECTOR FAIL %s (%0d errors)", first_error, errors);
    $finish;
  end

endmodule
