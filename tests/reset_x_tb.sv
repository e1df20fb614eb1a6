// ==============================================================================
// reset_x_tb.sv - control outputs known after reset, from X
// ==============================================================================

`timescale 1ns / 1ps

module reset_x_tb;

  // ----------------------------------------------------------------------------
  // Timing
  // ----------------------------------------------------------------------------

  localparam real SYS_PERIOD = 7.5;
  localparam real REF_PERIOD = 6.4;

  // Resets, in sys_clk cycles from time 0, at which both are asserted.
  // Both are released together from X, as at power-up, so the cfg_clk
  // domain comes out of reset only through the clear that holds it while
  // the divider is stopped. Both are then pulsed together from known
  // contents, and rst_n alone after that.
  int sys_release    = 40;
  int cfg_release    = 40;
  int both_assert    = 1100;
  int both_release   = 1140;
  int sys_assert     = 2200;
  int sys_again      = 2220;
  int run_cycles     = 3300;

  // The first known cfg_clk edge comes three sys_clk edges after the rst_n
  // release (two synchronizer stages and the divider), and the cfg_clk reset
  // synchronizer clears its domain two cfg_clk edges later, so the outputs
  // are judged from 8 cycles after the release.
  int check_from     = 48;
  int access_at [3]  = '{300, 1300, 2400};
  int message_limit  = 20;

  // ----------------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------------

  logic        sys_clk   = 1'b0;
  logic        rst_n     = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic [15:0] ref_clk   = '0;

  logic [15:0] s_axi_awaddr  = '0;
  logic        s_axi_awvalid = 1'b0;
  logic [31:0] s_axi_wdata   = '0;
  logic [3:0]  s_axi_wstrb   = '0;
  logic        s_axi_wvalid  = 1'b0;
  logic [15:0] s_axi_araddr  = '0;
  logic        s_axi_arvalid = 1'b0;

  logic        synth_valid, alarm, cfg_clk_o;
  logic [47:0] synth_freq_word;
  logic [3:0]  synth_channel;
  logic        s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  logic [1:0]  s_axi_bresp, s_axi_rresp;
  logic [31:0] s_axi_rdata;
  logic [7:0]  scan_out;

  troyes_dpll dut (
    .sys_clk         (sys_clk),
    .rst_n           (rst_n),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_clk_o       (cfg_clk_o),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (1'b1),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (1'b1),
    .ref_clk         (ref_clk),
    .ref_fine        (96'h0),
    .synth_freq_word (synth_freq_word),
    .synth_channel   (synth_channel),
    .synth_valid     (synth_valid),
    .synth_status    (8'h1),
    .alarm           (alarm),
    .scan_clk        (1'b0),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (8'h0),
    .scan_out        (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------------

  always #(SYS_PERIOD / 2) sys_clk = ~sys_clk;

  // References run slightly apart so that no two share edges.
  for (genvar n = 0; n < 16; n++) begin : g_ref
    initial begin
      #(0.37 * n);
      forever #((REF_PERIOD + 0.05 * n) / 2) ref_clk[n] = ~ref_clk[n];
    end
  end

  initial begin
    void'($value$plusargs("sys_release=%d", sys_release));
    void'($value$plusargs("cfg_release=%d", cfg_release));
    void'($value$plusargs("check_from=%d", check_from));
    void'($value$plusargs("message_limit=%d", message_limit));
  end

  // Releases and checks are counted in sys_clk cycles from time 0, at which
  // both resets are asserted.
  int cycle = 0;
  always @(posedge sys_clk) begin
    cycle <= cycle + 1;
    if (cycle == sys_release || cycle == both_release || cycle == sys_again)
      rst_n <= 1'b1;
    if (cycle == cfg_release || cycle == both_release)
      cfg_rst_n <= 1'b1;
    if (cycle == both_assert || cycle == sys_assert)
      rst_n <= 1'b0;
    if (cycle == both_assert)
      cfg_rst_n <= 1'b0;
  end

  // ----------------------------------------------------------------------------
  // Register accesses
  // ----------------------------------------------------------------------------

  // A request is held from a falling edge of cfg_clk_o until ready is seen
  // high at a falling edge, so the handshake completes at the next rising
  // edge. BREADY and RREADY stay high.
  localparam int ACCESS_LIMIT = 600;

  function automatic logic handshake(int which);
    case (which)
      0: return s_axi_awready;
      1: return s_axi_bvalid;
      2: return s_axi_arready;
      default: return s_axi_rvalid;
    endcase
  endfunction

  task automatic wait_high(input int which);
    string names [4] = '{"s_axi_awready", "s_axi_bvalid", "s_axi_arready", "s_axi_rvalid"};
    int waited = 0;
    do begin
      @(negedge cfg_clk_o);
      waited++;
    end while (handshake(which) !== 1'b1 && waited < ACCESS_LIMIT);
    if (waited >= ACCESS_LIMIT)
      $error("RESET X FAIL: %s not high within %0d cfg_clk cycles", names[which], ACCESS_LIMIT);
  endtask

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data);
    @(negedge cfg_clk_o);
    s_axi_awaddr  = address;
    s_axi_wdata   = data;
    s_axi_wstrb   = 4'hf;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid  = 1'b1;
    wait_high(0);
    @(posedge cfg_clk_o);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    wait_high(1);
    $display("cycle %0d: write 0x%04h = 0x%08h, bresp %b", cycle, address, data, s_axi_bresp);
  endtask

  task automatic axi_read(input logic [15:0] address);
    @(negedge cfg_clk_o);
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    wait_high(2);
    @(posedge cfg_clk_o);
    #1;
    s_axi_arvalid = 1'b0;
    wait_high(3);
    $display("cycle %0d: read 0x%04h = 0x%08h, rresp %b", cycle, address, s_axi_rdata, s_axi_rresp);
  endtask

  // ID, CTRL, an unmapped word and a gains word, whose memory is never
  // cleared and reads X
  initial begin
    for (int index = 0; index < 3; index++) begin
      wait (cycle == access_at[index]);
      axi_read(16'h0000);
      axi_write(16'h0008, 32'h0000_0015);
      axi_read(16'h0008);
      axi_read(16'h0800);
      axi_read(16'h1000);
    end
  end

  // ----------------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------------

  int unknown_samples = 0;
  int first_unknown   = -1;

  task automatic report(string name, string value);
    unknown_samples++;
    if (first_unknown < 0)
      first_unknown = cycle;
    if (unknown_samples <= message_limit)
      $display("cycle %0d (%0t): %s is %s", cycle, $time, name, value);
  endtask

  always @(negedge sys_clk) begin
    if (cycle >= check_from) begin
      if ($isunknown(synth_valid))   report("synth_valid", $sformatf("%b", synth_valid));
      if ($isunknown(alarm))         report("alarm", $sformatf("%b", alarm));
      if ($isunknown(cfg_clk_o))     report("cfg_clk_o", $sformatf("%b", cfg_clk_o));
      if ($isunknown(s_axi_awready)) report("s_axi_awready", $sformatf("%b", s_axi_awready));
      if ($isunknown(s_axi_wready))  report("s_axi_wready", $sformatf("%b", s_axi_wready));
      if ($isunknown(s_axi_arready)) report("s_axi_arready", $sformatf("%b", s_axi_arready));
      if ($isunknown(s_axi_bvalid))  report("s_axi_bvalid", $sformatf("%b", s_axi_bvalid));
      if ($isunknown(s_axi_rvalid))  report("s_axi_rvalid", $sformatf("%b", s_axi_rvalid));
      if (s_axi_bvalid === 1'b1 && $isunknown(s_axi_bresp)) report("s_axi_bresp", $sformatf("%b", s_axi_bresp));
      if (s_axi_rvalid === 1'b1 && $isunknown(s_axi_rresp)) report("s_axi_rresp", $sformatf("%b", s_axi_rresp));
    end
    if (cycle == run_cycles) begin
      $display("unknown samples: %0d", unknown_samples);
      if (unknown_samples > 0)
        $error("RESET X FAIL: %0d unknown samples from cycle %0d, first at cycle %0d",
               unknown_samples, check_from, first_unknown);
      else
        $display("RESET X PASS: control outputs known from cycle %0d to %0d", check_from, run_cycles);
      $finish;
    end
  end

endmodule
