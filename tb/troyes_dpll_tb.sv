// ============================================================================
// troyes_dpll_tb.sv - self-checking testbench of troyes_dpll
// ============================================================================

`timescale 1ps / 1ps

module troyes_dpll_tb;

  // --------------------------------------------------------------------------
  // File layout
  // --------------------------------------------------------------------------

  localparam longint STIM_MAGIC   = 64'h5444503153544D31;
  localparam longint EXPECT_MAGIC = 64'h5444503145585031;
  localparam int     STIM_WORDS   = 32768;
  localparam int     EXPECT_WORDS = 8192;
  localparam int     SEGMENT_BASE = 8;

  localparam int SEGMENT_CONTINUE = 0;
  localparam int SEGMENT_START    = 1;
  localparam int SEGMENT_STOP     = 2;

  localparam int AXI_WRITE      = 1;
  localparam int AXI_READ       = 2;
  localparam int AXI_WRITE_READ = 3;

  localparam int PIN_RST          = 1;
  localparam int PIN_CFG_RST      = 2;
  localparam int PIN_BOTH_RST     = 3;
  localparam int PIN_SYNTH_STATUS = 4;
  localparam int PIN_ALARM_CHECK  = 5;
  localparam int PIN_TEST_MODE    = 7;

  localparam int  MAX_ERRORS      = 4;
  localparam longint RESET_GRACE  = 6;
  localparam longint CFG_STOP_GRACE = 4;
  localparam longint TEST_GRACE    = 2;
  localparam int  AXI_TIMEOUT     = 2000;
  localparam longint ORIGIN_PS    = 10000;
  localparam longint FINE_VALID_PS = 2000;
  localparam longint FINE_HOLD_PS  = 20;

  // --------------------------------------------------------------------------
  // Device ports
  // --------------------------------------------------------------------------

  logic        sys_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  wire         cfg_clk_o;
  logic [15:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 1'b0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = '0;
  logic        s_axi_wvalid = 1'b0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 1'b0;
  logic [15:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 1'b0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 1'b0;
  logic [15:0] ref_clk = '0;
  logic [95:0] ref_fine = '0;
  wire  [47:0] synth_freq_word;
  wire  [3:0]  synth_channel;
  wire         synth_valid;
  logic [7:0]  synth_status = 8'h01;
  wire         alarm;
  logic        scan_clk = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  troyes_dpll dut (
    .sys_clk         (sys_clk),
    .rst_n           (rst_n),
    .cfg_clk_o       (cfg_clk_o),
    .cfg_rst_n       (cfg_rst_n),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .ref_clk         (ref_clk),
    .ref_fine        (ref_fine),
    .synth_freq_word (synth_freq_word),
    .synth_channel   (synth_channel),
    .synth_valid     (synth_valid),
    .synth_status    (synth_status),
    .alarm           (alarm),
    .scan_clk        (scan_clk),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // --------------------------------------------------------------------------
  // Run data
  // --------------------------------------------------------------------------

  logic [63:0] stim   [STIM_WORDS];
  logic [63:0] expected [EXPECT_WORDS];

  string  test_name;
  string  case_folder;
  bit     verbose;
  real    period_ns;
  longint period_ps;
  int     channels;
  int     frame_cycles;
  longint end_cycle;
  int     segment_count;
  int     axi_count;
  int     pin_count;
  int     axi_base;
  int     pin_base;
  int     update_count;
  int     epoch_count;
  int     update_base;

  longint cycle = -1;
  int     errors = 0;
  string  first_error = "";
  bit     finished = 1'b0;

  // Sys reset epochs seen by the bench
  int     epoch = -1;
  longint epoch_start [8];
  longint expected_epoch [8];

  // Synthesizer port history
  int     update_index = 0;
  longint last_valid [16];
  longint update_cycles = 0;
  bit     channel_seen [16];
  logic [47:0] held_word;
  logic [3:0]  held_channel;
  bit     holding = 1'b0;

  // Reset pin history in sys cycles
  longint rst_low_since = 0;
  longint cfg_low_since = 0;
  longint last_release = 0;
  int     release_cfg = 0;
  int     cfg_count = 0;
  longint test_changed = -100;

  // Last rising edge of each root clock, in ps, for the gate checks
  longint sys_rise_ps = -1;
  longint scan_rise_ps = -1;
  longint ref_rise_ps [16];
  longint test_change_ps = -1;

  // Run checks of the repair runs, set by setup_run_checks
  localparam longint      SIGN_TARGET = 64'd5629499534;    // +20 ppm
  localparam longint      PHASE_LIMIT = 64'd8388608;       // |e| saturated

  bit          loose [16];
  bit          checked_words [16];
  bit          saturated_words = 1'b0;
  bit          enable_check = 1'b0;
  bit          zero_due [16];
  bit          enable_on [16];
  int          enables_checked = 0;
  int          sign_channel = -1;
  longint      sign_last = 0;
  bit          sign_seen = 1'b0;
  int          hold_channel = -1;
  longint      hold_write = -1;
  longint      hold_low = 0;
  longint      hold_high = 0;
  bit          hold_done = 1'b0;
  int          words_checked = 0;
  bit          gains_check = 1'b0;
  logic [31:0] gains_written [256];
  bit          gains_known [256];
  int          reads_checked = 0;
  bit          check_failed [4];

  // --------------------------------------------------------------------------
  // Failure reporting
  // --------------------------------------------------------------------------

  task automatic fail(input string reason);
    errors++;
    if (errors == 1)
      first_error = reason;
    $display("[cycle %0d] ERROR %s", cycle, reason);
    if (errors >= MAX_ERRORS)
      finish_run();
  endtask

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s (%0d errors)", first_error, errors);
      $error("testbench checks failed");
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Set-up
  // --------------------------------------------------------------------------

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    period_ps = longint'(period_ns * 1000.0);

    foreach (epoch_start[i])
      epoch_start[i] = 0;
    foreach (expected_epoch[i])
      expected_epoch[i] = 0;
    foreach (last_valid[i])
      last_valid[i] = 0;
    foreach (ref_rise_ps[i])
      ref_rise_ps[i] = -1;
    foreach (channel_seen[i])
      channel_seen[i] = 1'b0;
    held_word = '0;
    held_channel = '0;
    foreach (stim[i])
      stim[i] = '0;
    foreach (expected[i])
      expected[i] = '0;
    if (!$value$plusargs("cases=%s", case_folder))
      case_folder = "tests/cases/";
    $readmemh({case_folder, test_name, ".stim.hex"}, stim);
    $readmemh({case_folder, test_name, ".expect.hex"}, expected);
    if (stim[0] !== STIM_MAGIC || expected[0] !== EXPECT_MAGIC) begin
      $display("BENCH FAIL cannot read %s%s.stim.hex and .expect.hex", case_folder, test_name);
      $error("missing run data");
      $finish;
    end

    channels      = int'(stim[1][15:0]);
    frame_cycles  = int'(stim[1][31:16]);
    end_cycle     = longint'(stim[2]);
    segment_count = int'(stim[3]);
    axi_count     = int'(stim[4]);
    pin_count     = int'(stim[5]);
    axi_base      = SEGMENT_BASE + 5 * segment_count;
    pin_base      = axi_base + 4 * axi_count;

    update_count  = int'(expected[1]);
    epoch_count   = int'(expected[2]);
    update_base   = 4 + epoch_count;
    for (int i = 0; i < epoch_count && i < 8; i++)
      expected_epoch[i] = longint'(expected[4 + i]);

    $display("run %s: %0d channels, %0d cycles, %0d AXI operations, %0d updates, sys_clk %0d ps",
             test_name, channels, end_cycle, axi_count, update_count, period_ps);
    setup_run_checks();
  end

  // --------------------------------------------------------------------------
  // Run checks
  // --------------------------------------------------------------------------

  // These checks hold whatever the expected data say. A loose channel's
  // words are left out of the comparison with the data and are judged by
  // the checks alone.

  task automatic setup_run_checks();
    foreach (loose[c])
      loose[c] = 1'b0;
    foreach (checked_words[c])
      checked_words[c] = 1'b0;
    foreach (zero_due[c])
      zero_due[c] = 1'b0;
    foreach (enable_on[c])
      enable_on[c] = 1'b0;
    foreach (gains_known[w])
      gains_known[w] = 1'b0;
    foreach (check_failed[i])
      check_failed[i] = 1'b0;

    case (test_name)
      "repair_sign": sign_channel = 0;
      "repair_average": hold_channel = 0;
      "repair_enable": begin
        enable_check = 1'b1;
        foreach (loose[c])
          loose[c] = c < 8 && c != 3;
        checked_words[3] = 1'b1;
      end
      "repair_pairs": begin
        enable_check = 1'b1;
        gains_check = 1'b1;
        saturated_words = 1'b1;
        for (int c = 0; c < 4; c++) begin
          loose[c] = 1'b1;
          checked_words[c] = 1'b1;
        end
      end
      default: ;
    endcase
  endtask

  // Each check counts one error and lists its later misses. A channel that
  // fails a check turns loose, so that its comparison does not end the run
  // before the later parts of the run are judged.
  task automatic run_check_fail(input int which, input string reason, input int channel = -1);
    if (channel >= 0)
      loose[channel & 15] = 1'b1;
    if (!check_failed[which]) begin
      check_failed[which] = 1'b1;
      fail(reason);
    end else begin
      $display("[cycle %0d] MISS %s", cycle, reason);
    end
  endtask

  task automatic check_run_word(input int channel, input logic [47:0] word);
    longint value;
    longint magnitude;
    value = longint'($signed(word));

    // first word after an enable: 0, from the end of INIT
    if (zero_due[channel]) begin
      zero_due[channel] = 1'b0;
      enables_checked++;
      if (word !== '0)
        run_check_fail(0, $sformatf("channel %0d sent %h as its first word after its enable, where INIT gives 0",
                                    channel, word), channel);
    end

    // KP = 1 and KI = 0: the word is the phase error, 0 with the old PN and
    // saturated with the new one. Either sign is taken, so that the check
    // does not depend on which way the error and the word are counted.
    if (checked_words[channel]) begin
      words_checked++;
      magnitude = value < 0 ? -value : value;
      if (word !== '0 && !(saturated_words && (magnitude == PHASE_LIMIT || magnitude == PHASE_LIMIT - 1)))
        run_check_fail(1, $sformatf("channel %0d sent %h, a phase error that neither PN gives",
                                    channel, word), channel);
    end

    if (channel == sign_channel) begin
      sign_last = value;
      sign_seen = 1'b1;
    end

    // holdover word against the words that the channel sent before it
    if (channel == hold_channel && !hold_done) begin
      if (hold_write >= 0 && cycle > hold_write + 96) begin
        hold_done = 1'b1;
        if (value < hold_low || value > hold_high)
          run_check_fail(2, $sformatf("first holdover word of channel %0d is %0d, outside the words sent before it (%0d to %0d)",
                                      channel, value, hold_low, hold_high), channel);
      end else begin
        if (value < hold_low)
          hold_low = value;
        if (value > hold_high)
          hold_high = value;
      end
    end
  endtask

  task automatic note_run_write(input logic [15:0] addr, input logic [31:0] data,
                                input logic [3:0] strb, input longint accepted);
    int channel;
    if (addr >= 16'h0100 && addr < 16'h0200 && addr[3:0] == 4'h0 && strb[0]) begin
      channel = int'(addr[7:4]);
      if (enable_check && data[0] && !enable_on[channel])
        zero_due[channel] = 1'b1;
      enable_on[channel] = data[0];
      if (channel == hold_channel && strb[1] && data[13] && hold_write < 0)
        hold_write = accepted;
    end
  endtask

  task automatic note_run_response(input logic [15:0] addr, input bit write,
                                   input logic [31:0] data, input logic [3:0] strb,
                                   input int resp);
    int word;
    if (!gains_check || addr < 16'h1000 || addr >= 16'h1400)
      return;
    word = int'(addr[9:2]);
    if (write && resp == 0 && strb == 4'hF) begin
      gains_written[word] = data;
      gains_known[word] = 1'b1;
    end else if (!write && gains_known[word]) begin
      reads_checked++;
      if (data !== gains_written[word])
        run_check_fail(3, $sformatf("gains word %0d reads %h, %h was written and acknowledged",
                                    word, data, gains_written[word]));
    end
  endtask

  task automatic finish_run_checks();
    // After 100 edges the loop has pulled in about a third of the offset.
    if (sign_channel >= 0) begin
      if (!sign_seen)
        fail($sformatf("no word of channel %0d to judge its sign", sign_channel));
      else if (sign_last <= SIGN_TARGET / 8 || sign_last >= 2 * SIGN_TARGET)
        fail($sformatf("channel %0d ends at FW %0d, where a reference 20 ppm fast moves it towards +%0d",
                       sign_channel, sign_last, SIGN_TARGET));
    end
    if (hold_channel >= 0 && !hold_done)
      fail($sformatf("no holdover word of channel %0d to judge", hold_channel));
    if (enable_check) begin
      foreach (zero_due[c])
        if (zero_due[c])
          fail($sformatf("no word of channel %0d after its enable", c));
      if (enables_checked == 0)
        fail("no enable to judge");
    end
    if (gains_check && reads_checked == 0)
      fail("no gains read to judge");
    if (words_checked == 0 && (test_name == "repair_enable" || test_name == "repair_pairs"))
      fail("no phase-error word to judge");
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  initial begin
    longint target;
    #1;
    for (longint k = 0; ; k++) begin
      target = ORIGIN_PS + k * period_ps;
      wait_until(target);
      sys_rise_ps = $time;
      if (test_mode)
        scan_rise_ps = $time;
      sys_clk = 1'b1;
      scan_clk = test_mode;
      cycle = k;
      #(period_ps / 2);
      sys_clk = 1'b0;
      scan_clk = 1'b0;
    end
  end

  function automatic longint cycle_time(input longint number);
    return ORIGIN_PS + number * period_ps;
  endfunction

  task automatic wait_until(input longint when_ps);
    if (when_ps > $time)
      #(when_ps - $time);
  endtask

  // Watchdog
  initial begin
    #1;
    wait_until(cycle_time(end_cycle + 4000));
    fail("watchdog: run did not finish");
    finish_run();
  end

  // --------------------------------------------------------------------------
  // References
  // --------------------------------------------------------------------------

  // Edge time: the middle of its fine step, so that the code is exact.
  function automatic longint edge_time(input longint position);
    return ORIGIN_PS + (position * 2 + 1) * period_ps / 128;
  endfunction

  task automatic drive_reference(input int number);
    int     index;
    bit     running;
    longint x;
    longint period;
    longint drift;
    longint position;
    longint edge_ps;
    longint next_ps;
    int     kind;
    longint segment_time;

    index = 0;
    running = 1'b0;
    x = 0;
    period = 0;
    drift = 0;
    while (1) begin
      // next segment of this input
      while (index < segment_count && int'(stim[SEGMENT_BASE + 5 * index][3:0]) != number)
        index++;

      if (!running) begin
        if (index >= segment_count)
          break;
        kind = int'(stim[SEGMENT_BASE + 5 * index][11:8]);
        if (kind == SEGMENT_START) begin
          x       = longint'(stim[SEGMENT_BASE + 5 * index + 1]);
          period  = longint'(stim[SEGMENT_BASE + 5 * index + 2]);
          drift   = longint'(stim[SEGMENT_BASE + 5 * index + 3]);
          running = 1'b1;
        end
        index++;
        continue;
      end

      if (index < segment_count) begin
        segment_time = longint'(stim[SEGMENT_BASE + 5 * index + 1]);
        if (x >= segment_time) begin
          kind = int'(stim[SEGMENT_BASE + 5 * index][11:8]);
          if (kind == SEGMENT_CONTINUE) begin
            x      = x + longint'(stim[SEGMENT_BASE + 5 * index + 4]);
            period = longint'(stim[SEGMENT_BASE + 5 * index + 2]);
            drift  = longint'(stim[SEGMENT_BASE + 5 * index + 3]);
          end else if (kind == SEGMENT_STOP) begin
            running = 1'b0;
          end else begin
            x      = segment_time;
            period = longint'(stim[SEGMENT_BASE + 5 * index + 2]);
            drift  = longint'(stim[SEGMENT_BASE + 5 * index + 3]);
          end
          index++;
          continue;
        end
      end

      position = x >>> 32;
      if (position >= (end_cycle + 64) * 64)
        break;
      edge_ps = edge_time(position);

      // code valid from 2.0 ns before the edge, changed just after it
      wait_until(edge_ps - FINE_VALID_PS);
      ref_fine[6 * number +: 6] = position[5:0];
      wait_until(edge_ps);
      ref_rise_ps[number] = $time;
      ref_clk[number] = 1'b1;
      #(FINE_HOLD_PS);
      ref_fine[6 * number +: 6] = position[5:0] + 6'd29;

      // falling edge half a period later
      next_ps = edge_ps + (((period >>> 32) * period_ps) >>> 7);
      x = x + period;
      period = period + drift;
      wait_until(next_ps);
      ref_clk[number] = 1'b0;
    end
  endtask

  for (genvar n = 0; n < 16; n++) begin : g_reference
    initial begin
      #1;
      drive_reference(n);
    end
  end


  // --------------------------------------------------------------------------
  // Pins: resets, synth_status, alarm checks
  // --------------------------------------------------------------------------

  initial begin
    longint at;
    int     kind;
    int     value;
    int     phase;
    #1;
    for (int i = 0; i < pin_count; i++) begin
      at    = longint'(stim[pin_base + i][31:0]);
      kind  = int'(stim[pin_base + i][39:32]);
      value = int'(stim[pin_base + i][55:40]);
      phase = int'(stim[pin_base + i][59:56]);

      // test_mode moves while sys_clk and scan_clk are both low, the
      // resets a quarter into their cycle
      if (kind == PIN_TEST_MODE)
        wait_until(cycle_time(at) + 3 * period_ps / 4);
      else
        wait_until(cycle_time(at) + period_ps / 4);
      if (phase != 0) begin
        while (cfg_clk_o !== (phase == 2)) begin
          at++;
          wait_until(cycle_time(at) + period_ps / 4);
        end
      end

      case (kind)
        PIN_RST, PIN_CFG_RST, PIN_BOTH_RST: begin
          if (kind != PIN_CFG_RST) begin
            rst_n = value[0];
            if (value[0]) begin
              // cycle 0 follows the two synchronizer stages, which test
              // mode passes by
              epoch++;
              epoch_start[epoch & 7] = test_mode ? cycle : cycle + 2;
              if (epoch >= epoch_count || epoch >= 8 || epoch_start[epoch & 7] != expected_epoch[epoch & 7])
                fail($sformatf("sys reset epoch %0d starts at %0d, data expects %0d",
                               epoch, epoch_start[epoch & 7], expected_epoch[epoch & 7]));
            end else begin
              rst_low_since = cycle;
            end
          end
          if (kind != PIN_RST) begin
            cfg_rst_n = value[0];
            if (!value[0]) begin
              cfg_low_since = cycle;
              foreach (enable_on[c])
                enable_on[c] = 1'b0;
            end
          end
          if (value[0]) begin
            last_release = cycle;
            release_cfg = cfg_count;
          end
        end
        PIN_SYNTH_STATUS: synth_status = value[7:0];
        PIN_TEST_MODE: begin
          test_change_ps = $time;
          test_mode = value[0];
          test_changed = cycle;
        end
        PIN_ALARM_CHECK: begin
          #(period_ps / 4);
          if (alarm !== value[0])
            fail($sformatf("alarm is %b, expected %0d", alarm, value[0]));
        end
        default: fail($sformatf("unknown pin operation %0d", kind));
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Synthesizer port
  // --------------------------------------------------------------------------


  // expected words of loose channels are passed over
  task automatic skip_loose();
    while (update_index < update_count && loose[int'(expected[update_base + update_index][51:48])])
      update_index++;
  endtask

  function automatic bit in_sys_reset();
    return rst_n == 1'b0 || (epoch >= 0 && cycle < epoch_start[epoch & 7] + 2);
  endfunction

  always @(negedge sys_clk) begin
    logic [63:0] entry;
    longint      due;
    int          channel;
    if (cycle >= 10 && !finished) begin
      if ($isunknown(synth_valid)) begin
        fail("synth_valid is unknown");
      end else if (synth_valid) begin
        if (in_sys_reset())
          fail("synth_valid high in reset");
        channel = int'(synth_channel);
        check_run_word(channel, synth_freq_word);
        skip_loose();
        if (loose[channel & 15]) begin
          // judged by the run checks alone
        end else if (update_index >= update_count) begin
          fail($sformatf("unexpected update of channel %0d, word %h", channel, synth_freq_word));
        end else begin
          entry = expected[update_base + update_index];
          due = epoch_start[entry[63:61]] + longint'(entry[60:52]) * frame_cycles
                + 96 * (longint'(entry[51:48]) + 1);
          if (channel != int'(entry[51:48]) || cycle != due)
            fail($sformatf("update of channel %0d at cycle %0d, expected channel %0d at %0d (epoch %0d frame %0d)",
                           channel, cycle, entry[51:48], due, entry[63:61], entry[60:52]));
          else if (synth_freq_word !== entry[47:0])
            fail($sformatf("channel %0d frame %0d: word %h, expected %h",
                           channel, entry[60:52], synth_freq_word, entry[47:0]));
          update_index++;
        end
        if (last_valid[channel & 15] > 0 && channel_seen[channel & 15]
            && cycle - last_valid[channel & 15] > update_cycles
            && last_valid[channel & 15] >= epoch_start[epoch & 7])
          update_cycles = cycle - last_valid[channel & 15];
        last_valid[channel & 15] = cycle;
        channel_seen[channel & 15] = 1'b1;
        held_word = synth_freq_word;
        held_channel = synth_channel;
        holding = 1'b1;
      end else if (holding && !in_sys_reset() && cycle > rst_low_since + RESET_GRACE) begin
        if (synth_freq_word !== held_word || synth_channel !== held_channel)
          fail("synth_freq_word or synth_channel changed without synth_valid");
      end
      if (!rst_n)
        holding = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Reset behaviour of the AXI port and cfg_clk_o
  // --------------------------------------------------------------------------

  logic previous_cfg_clk = 1'b0;

  function automatic bit test_steady();
    return cycle > test_changed + TEST_GRACE;
  endfunction

  // In test mode cfg_clk_o carries scan_clk, so it is high in the first half
  // of every cycle and low in the second.
  always @(posedge sys_clk) begin
    #(period_ps / 4);
    if (cycle >= 10 && !finished && test_mode && test_steady() && cfg_clk_o !== 1'b1)
      fail("cfg_clk_o does not follow scan_clk in test mode");
  end

  always @(negedge sys_clk) begin
    if (cycle >= 10 && !finished) begin
      if ((!rst_n && cycle > rst_low_since + RESET_GRACE)
          || (!cfg_rst_n && cycle > cfg_low_since + RESET_GRACE)) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
          fail("AXI ready output high in reset");
      end
      if (test_mode || !test_steady()) begin
        if (test_mode && test_steady() && cfg_clk_o !== 1'b0)
          fail("cfg_clk_o does not follow scan_clk in test mode");
      end else if (!rst_n && !cfg_rst_n && cycle > rst_low_since + CFG_STOP_GRACE
          && cycle > cfg_low_since + CFG_STOP_GRACE) begin
        if (cfg_clk_o !== 1'b0)
          fail("cfg_clk_o runs while both resets are asserted");
      end else if ((rst_n || cfg_rst_n) && cycle > last_release + 8
                   && (rst_n || cycle > rst_low_since + 8)
                   && (cfg_rst_n || cycle > cfg_low_since + 8)) begin
        if (cfg_clk_o === previous_cfg_clk)
          fail("cfg_clk_o does not toggle with sys_clk");
      end
      previous_cfg_clk = cfg_clk_o;
    end
  end

  // --------------------------------------------------------------------------
  // AXI master
  // --------------------------------------------------------------------------

  logic   awready_q = 1'b0;
  logic   wready_q = 1'b0;
  logic   arready_q = 1'b0;
  logic   bvalid_q = 1'b0;
  logic   rvalid_q = 1'b0;
  logic [1:0]  bresp_q;
  logic [1:0]  rresp_q;
  logic [31:0] rdata_q;
  int     axi_done = 0;

  // One step per cfg_clk cycle: drives 1 ns after the falling edge and
  // samples there, so every value is steady around the rising edge.
  task automatic axi_step();
    @(negedge cfg_clk_o);
    #1000;
    cfg_count++;
    awready_q = s_axi_awready;
    wready_q  = s_axi_wready;
    arready_q = s_axi_arready;
    bvalid_q  = s_axi_bvalid;
    rvalid_q  = s_axi_rvalid;
    bresp_q   = s_axi_bresp;
    rresp_q   = s_axi_rresp;
    rdata_q   = s_axi_rdata;
  endtask

  initial begin
    longint at;
    int     kind;
    int     strb;
    int     resp;
    logic [15:0] addr;
    logic [31:0] wdata;
    logic [31:0] rdata;
    logic [31:0] rmask;
    int     latency_max;
    int     accept_max;
    int     ready_delay;
    int     wvalid_delay;
    bit     unchecked;
    int     raised;
    int     aw_done;
    int     w_done;
    int     ar_done;
    int     b_first;
    int     r_first;
    int     b_done;
    int     r_done;
    int     start;
    bit     want_write;
    bit     want_read;
    bit     prev_aw;
    bit     prev_w;
    bit     prev_ar;
    bit     prev_b;
    bit     prev_r;
    longint aw_cycle;
    string  what;

    #1;
    for (int i = 0; i < axi_count; i++) begin
      at           = longint'(stim[axi_base + 4 * i][31:0]);
      addr         = stim[axi_base + 4 * i][47:32];
      kind         = int'(stim[axi_base + 4 * i][51:48]);
      strb         = int'(stim[axi_base + 4 * i][55:52]);
      resp         = int'(stim[axi_base + 4 * i][57:56]);
      wdata        = stim[axi_base + 4 * i + 1][31:0];
      rdata        = stim[axi_base + 4 * i + 2][31:0];
      rmask        = stim[axi_base + 4 * i + 2][63:32];
      latency_max  = int'(stim[axi_base + 4 * i + 3][15:0]);
      accept_max   = int'(stim[axi_base + 4 * i + 3][23:16]);
      ready_delay  = int'(stim[axi_base + 4 * i + 3][31:24]);
      wvalid_delay = int'(stim[axi_base + 4 * i + 3][39:32]);
      unchecked    = stim[axi_base + 4 * i + 3][40];
      want_write   = kind == AXI_WRITE || kind == AXI_WRITE_READ;
      want_read    = kind == AXI_READ || kind == AXI_WRITE_READ;
      what = kind == AXI_WRITE ? "write" : kind == AXI_READ ? "read" : "write+read";
      what = $sformatf("AXI %s 0x%04h (operation %0d)", what, addr, i);

      // wait for the issue cycle with cfg_rst_n released
      do
        axi_step();
      while (cycle < at || !cfg_rst_n);

      s_axi_awaddr  = addr;
      s_axi_araddr  = addr;
      s_axi_wdata   = wdata;
      s_axi_wstrb   = 4'(strb);
      s_axi_awvalid = want_write;
      s_axi_wvalid  = want_write && wvalid_delay == 0;
      s_axi_arvalid = want_read;
      s_axi_bready  = ready_delay == 0;
      s_axi_rready  = ready_delay == 0;
      start   = cfg_count;
      raised  = cfg_count;
      aw_done = want_write ? -1 : 0;
      w_done  = want_write ? -1 : 0;
      ar_done = want_read ? -1 : 0;
      b_first = -1;
      r_first = -1;
      b_done  = want_write ? -1 : 0;
      r_done  = want_read ? -1 : 0;

      while (b_done < 0 || r_done < 0) begin
        prev_aw = s_axi_awvalid && awready_q;
        prev_w  = s_axi_wvalid && wready_q;
        prev_ar = s_axi_arvalid && arready_q;
        prev_b  = s_axi_bready && bvalid_q;
        prev_r  = s_axi_rready && rvalid_q;
        axi_step();
        if (!cfg_rst_n) begin
          if (!unchecked)
            fail({what, " cut by cfg_rst_n"});
          break;
        end

        // requests accepted at the edge just passed
        if (prev_aw && aw_done < 0) begin
          aw_done = cfg_count - 1;
          s_axi_awvalid = 1'b0;
          // accepted at the cfg_clk edge one sys_clk cycle back
          aw_cycle = cycle - 1;
          note_run_write(addr, wdata, 4'(strb), aw_cycle);
        end
        if (prev_w && w_done < 0) begin
          w_done = cfg_count - 1;
          s_axi_wvalid = 1'b0;
        end
        if (prev_ar && ar_done < 0) begin
          ar_done = cfg_count - 1;
          s_axi_arvalid = 1'b0;
        end
        if (want_write && aw_done >= 0 && w_done >= 0 && aw_done != w_done)
          fail({what, ": AWREADY and WREADY not raised together"});
        if (prev_b && b_done < 0) begin
          b_done = cfg_count;
          s_axi_bready = 1'b0;
        end
        if (prev_r && r_done < 0) begin
          r_done = cfg_count;
          s_axi_rready = 1'b0;
        end

        if (want_write && wvalid_delay > 0 && cfg_count - raised == wvalid_delay)
          s_axi_wvalid = 1'b1;

        // responses
        if (bvalid_q && b_first < 0 && want_write) begin
          if (aw_done < 0)
            fail({what, ": BVALID before the write was accepted"});
          b_first = cfg_count;
          if (latency_max > 0 && b_first - 1 - aw_done > latency_max && !unchecked)
            fail($sformatf("%s: write latency %0d cycles, at most %0d expected",
                           what, b_first - 1 - aw_done, latency_max));
          if (int'(bresp_q) != resp && !unchecked)
            fail($sformatf("%s: BRESP %0d, expected %0d", what, bresp_q, resp));
          note_run_response(addr, 1'b1, wdata, 4'(strb), int'(bresp_q));
        end
        if (rvalid_q && r_first < 0 && want_read) begin
          if (ar_done < 0)
            fail({what, ": RVALID before the read was accepted"});
          r_first = cfg_count;
          if (latency_max > 0 && r_first - 1 - ar_done > latency_max && !unchecked)
            fail($sformatf("%s: read latency %0d cycles, at most %0d expected",
                           what, r_first - 1 - ar_done, latency_max));
          if (int'(rresp_q) != resp && !unchecked)
            fail($sformatf("%s: RRESP %0d, expected %0d", what, rresp_q, resp));
          if (((rdata_q ^ rdata) & rmask) != 0 || $isunknown(rdata_q & rmask))
            fail($sformatf("%s: read %h, expected %h under mask %h", what, rdata_q, rdata, rmask));
          note_run_response(addr, 1'b0, rdata_q, 4'(strb), int'(rresp_q));
        end
        if (b_first >= 0 && b_done < 0 && cfg_count - b_first >= ready_delay)
          s_axi_bready = 1'b1;
        if (r_first >= 0 && r_done < 0 && cfg_count - r_first >= ready_delay)
          s_axi_rready = 1'b1;

        if (cfg_count - start > AXI_TIMEOUT) begin
          fail({what, " never completed"});
          break;
        end
      end

      // acceptance delay after VALID, counted from any reset release
      if (release_cfg > raised)
        raised = release_cfg;
      if (want_write && aw_done >= 0 && aw_done - raised > accept_max)
        fail($sformatf("%s: accepted %0d cycles after VALID, at most %0d expected",
                       what, aw_done - raised, accept_max));
      if (want_read && ar_done >= 0 && ar_done - raised > accept_max)
        fail($sformatf("%s: accepted %0d cycles after VALID, at most %0d expected",
                       what, ar_done - raised, accept_max));
      if (verbose)
        $display("[cycle %0d] %s: valid in cfg cycle %0d, accepted %0d/%0d, response %0d/%0d, read %h",
                 cycle, what, raised, aw_done >= 0 ? aw_done : ar_done, ar_done,
                 b_first, r_first, rdata_q);
      if (verbose && want_write && aw_done >= 0)
        $display("[cycle %0d] %s: write accepted in cycle %0d", cycle, what, aw_cycle);
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready  = 1'b0;
      s_axi_rready  = 1'b0;
      axi_done++;
    end
  end

  // --------------------------------------------------------------------------
  // End of run
  // --------------------------------------------------------------------------

  initial begin
    int seen;
    #1;
    wait_until(cycle_time(end_cycle));
    if (axi_done != axi_count)
      fail($sformatf("%0d of %0d AXI operations done at the end", axi_done, axi_count));
    skip_loose();
    if (update_index != update_count)
      fail($sformatf("%0d of %0d updates seen at the end", update_index, update_count));
    finish_run_checks();
    if (test_name == "workload") begin
      seen = 0;
      foreach (channel_seen[c])
        seen += int'(channel_seen[c]);
      $display("FIGURE update_cycles %0d", update_cycles);
      $display("FIGURE channels %0d", seen);
    end
    finish_run();
  end

endmodule
