// ==============================================================================
// scan_shift_tb.sv - shift through all eight scan chains
// ==============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS   = 8;
  localparam int MAX_BITS = 1 << 14;

  // ----------------------------------------------------------------------------
  // Ports
  // ----------------------------------------------------------------------------

  logic              scan_clk = 1'b0;
  logic [CHAINS-1:0] scan_in  = '0;
  logic [CHAINS-1:0] scan_out;

  logic        synth_valid, alarm, cfg_clk_o;
  logic [47:0] synth_freq_word;
  logic [3:0]  synth_channel;
  logic        s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;
  logic [1:0]  s_axi_bresp, s_axi_rresp;
  logic [31:0] s_axi_rdata;

  troyes_dpll dut (
    .sys_clk         (1'b0),
    .rst_n           (1'b1),
    .cfg_rst_n       (1'b1),
    .cfg_clk_o       (cfg_clk_o),
    .s_axi_awaddr    (16'h0),
    .s_axi_awvalid   (1'b0),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (32'h0),
    .s_axi_wstrb     (4'h0),
    .s_axi_wvalid    (1'b0),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (1'b0),
    .s_axi_araddr    (16'h0),
    .s_axi_arvalid   (1'b0),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (1'b0),
    .ref_clk         (16'h0),
    .ref_fine        (96'h0),
    .synth_freq_word (synth_freq_word),
    .synth_channel   (synth_channel),
    .synth_valid     (synth_valid),
    .synth_status    (8'h0),
    .alarm           (alarm),
    .scan_clk        (scan_clk),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // ----------------------------------------------------------------------------
  // Chain lengths and patterns
  // ----------------------------------------------------------------------------

  int length [CHAINS];
  int invert [CHAINS];
  int longest;
  int seed;
  int cycles;
  bit sent     [CHAINS][MAX_BITS];
  bit received [CHAINS][2 * MAX_BITS];

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL no length for chain %0d", chain);
        $finish;
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        invert[chain] = 0;
      if (length[chain] > longest)
        longest = length[chain];
    end
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (4 * longest > MAX_BITS) begin
      $display("SCAN FAIL chain of %0d flops is longer than the bench holds", longest);
      $finish;
    end
  end

  // Wrong bits of one chain when every bit is taken to arrive after delay
  // cycles: random bits first, then alternating ones.
  function automatic void count_errors(int chain, int delay, output int random_errors,
                                       output int toggle_errors);
    random_errors = 0;
    toggle_errors = 0;
    for (int source = 0; source < cycles; source++) begin
      if (received[chain][source + delay] !== (sent[chain][source] ^ invert[chain][0])) begin
        if (source < 2 * longest)
          random_errors++;
        else
          toggle_errors++;
      end
    end
  endfunction

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  // Each 40 ns cycle starts at the falling edge of scan_clk. scan_out is
  // read 2 ns later and scan_in changes at 5 ns, so the falling-edge flops
  // at the head of a chain take the new bit half a cycle after the rising
  // edge at 20 ns, and every chain delays a bit by exactly its length.
  initial begin
    bit bits;

    #1;
    cycles = 4 * longest;
    void'($urandom(seed));

    for (int cycle = 0; cycle < cycles + longest + 4; cycle++) begin
      #2;
      for (int chain = 0; chain < CHAINS; chain++)
        received[chain][cycle] = scan_out[chain];

      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= cycles)
          bits = 1'b0;
        else if (cycle < 2 * longest)
          bits = 1'($urandom);
        else
          bits = 1'((cycle + chain) % 2);
        if (cycle < cycles)
          sent[chain][cycle] = bits;
        scan_in[chain] = bits;
      end

      #15 scan_clk = 1'b1;
      #20 scan_clk = 1'b0;
    end

    // ----------------------------------------------------------------------------
    // Report
    // ----------------------------------------------------------------------------

    for (int chain = 0; chain < CHAINS; chain++) begin
      int random_errors, toggle_errors, measured;
      count_errors(chain, length[chain], random_errors, toggle_errors);
      measured = -1;
      for (int delay = length[chain] - 3; delay <= length[chain] + 3; delay++) begin
        int early_errors, late_errors;
        count_errors(chain, delay, early_errors, late_errors);
        if (early_errors + late_errors == 0)
          measured = delay;
      end
      $display("chain %0d length %0d random %0d errors %0d alternating %0d errors %0d measured %0d",
               chain, length[chain], 2 * longest, random_errors, 2 * longest, toggle_errors,
               measured);
    end
    $display("SCAN DONE at %0t", $time);
    $finish;
  end

endmodule
