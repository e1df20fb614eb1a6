// ============================================================================
// dpll_registers.sv - register map, gains access and staging
// ============================================================================

module dpll_registers #(
  parameter int CHANNELS = 8
) (
  input  logic                  sys_clk,
  input  logic                  sys_rst_n,
  input  logic                  cfg_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  cfg_rst_n_sync,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                  cfg_sys_rst_n,
  input  logic                  scan_en,

  input  logic                  bus_valid,
  input  logic                  bus_write,
  input  logic [15:2]           bus_addr,
  input  logic [31:0]           bus_wdata,
  input  logic [3:0]            bus_wstrb,
  input  logic                  bus_abort,
  output logic                  bus_done,
  output logic                  bus_error,
  output logic [31:0]           bus_rdata,

  output logic [15:0]           cfg_ref_enable,
  output logic [16*16-1:0]      cfg_ref_ratio,
  output logic [5:0]            cfg_fine_split,
  output logic [31:0]           cfg_alarm_mask,
  output logic [CHANNELS*16-1:0] cfg_chan,

  input  logic [15:0]           stat_qualified,
  input  logic [15:0]           stat_too_fast_set,
  output logic [15:0]           stat_too_fast,
  input  logic [CHANNELS*16-1:0] stat_chan,
  input  logic [CHANNELS*48-1:0] stat_chan_fw,
  input  logic                  stat_alarm,
  input  logic [7:0]            stat_synth_status,

  output logic                  gains_req,
  output logic                  gains_req_write,
  output logic                  gains_req_window,
  output logic [7:0]            gains_req_addr,
  output logic [31:0]           gains_req_wdata,
  output logic [31:0]           gains_req_bm,
  input  logic                  gains_grant,
  input  logic                  gains_rvalid,
  input  logic [31:0]           gains_rdata
);

  localparam logic [31:0] ID_VALUE     = 32'h5444_5031;
  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'd3, 4'd0, 4'(CHANNELS)};

  localparam logic [1:0] EXEC_IDLE    = 2'd0;
  localparam logic [1:0] EXEC_REQUEST = 2'd1;
  localparam logic [1:0] EXEC_DATA    = 2'd2;
  localparam logic [1:0] EXEC_ANSWER  = 2'd3;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic        is_low;
  logic        is_ratio;
  logic        is_chan;
  logic        is_gains;
  logic        mapped;
  logic [2:0]  low_index;
  logic [3:0]  ratio_index;
  logic [3:0]  chan_index;
  logic [1:0]  chan_word;
  logic [7:0]  gains_word;
  logic [31:0] write_mask;
  logic [31:0] read_capture;
  logic [15:0] fw_high_capture;
  logic        register_write;

  assign low_index   = bus_addr[4:2];
  assign ratio_index = bus_addr[5:2];
  assign chan_index  = bus_addr[7:4];
  assign chan_word   = bus_addr[3:2];
  assign gains_word  = bus_addr[9:2];

  assign is_low   = (bus_addr[15:5] == 11'd0);
  assign is_ratio = (bus_addr[15:6] == 10'd1);
  assign is_chan  = (bus_addr[15:8] == 8'd1) && (32'(chan_index) < CHANNELS);
  assign is_gains = (bus_addr[15:10] == 6'b000100);
  assign mapped   = is_low | is_ratio | is_chan | is_gains;

  assign write_mask = {{8{bus_wstrb[3]}}, {8{bus_wstrb[2]}}, {8{bus_wstrb[1]}}, {8{bus_wstrb[0]}}};

  assign register_write = bus_valid & bus_write & ~is_gains;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  logic [5:0]  fine_split;
  logic [15:0] ref_enable;
  logic [31:0] alarm_mask;
  logic [15:0] ref_ratio [16];
  logic [15:0] chan_cfg  [CHANNELS];
  logic [15:0] fw_high   [CHANNELS];

  function automatic logic [31:0] merge(logic [31:0] old_value, logic [31:0] new_value, logic [31:0] mask);
    return (old_value & ~mask) | (new_value & mask);
  endfunction

  always_ff @(posedge cfg_clk or negedge cfg_rst_n_sync) begin
    if (!cfg_rst_n_sync) begin
      fine_split <= 6'd9;
      ref_enable <= '0;
      alarm_mask <= '0;
    end else if (register_write && is_low) begin
      case (low_index)
        3'd2: fine_split <= 6'(merge(32'(fine_split), bus_wdata, write_mask & 32'h0000_003F));
        3'd4: ref_enable <= 16'(merge(32'(ref_enable), bus_wdata, write_mask & 32'h0000_FFFF));
        3'd5: alarm_mask <= merge(alarm_mask, bus_wdata, write_mask & 32'h0003_03FF);
        default: ;
      endcase
    end
  end

  for (genvar n = 0; n < 16; n++) begin : g_ratio
    always_ff @(posedge cfg_clk or negedge cfg_rst_n_sync) begin
      if (!cfg_rst_n_sync)
        ref_ratio[n] <= 16'd1;
      else if (register_write && is_ratio && ratio_index == 4'(n))
        ref_ratio[n] <= 16'(merge(32'(ref_ratio[n]), bus_wdata, write_mask & 32'h0000_FFFF));
    end

    assign cfg_ref_ratio[n*16 +: 16] = ref_ratio[n];
  end

  // channel registers, CHAN_FW_HI captured by a read of CHAN_FW_LO
  for (genvar c = 0; c < CHANNELS; c++) begin : g_chan
    always_ff @(posedge cfg_clk or negedge cfg_rst_n_sync) begin
      if (!cfg_rst_n_sync) begin
        chan_cfg[c] <= '0;
        fw_high[c]  <= '0;
      end else if (bus_valid && is_chan && chan_index == 4'(c)) begin
        if (bus_write && chan_word == 2'd0)
          chan_cfg[c] <= 16'(merge(32'(chan_cfg[c]), bus_wdata, write_mask & 32'h0000_7FF1));
        if (!bus_write && chan_word == 2'd2)
          fw_high[c] <= fw_high_capture;
      end
    end

    assign cfg_chan[c*16 +: 16] = chan_cfg[c];
  end

  assign cfg_fine_split = fine_split;
  assign cfg_ref_enable = ref_enable;
  assign cfg_alarm_mask = alarm_mask;

  // ==========================================================================
  // Register read
  // ==========================================================================

  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = '0;
    if (is_low) begin
      case (low_index)
        3'd0: register_rdata = ID_VALUE;
        3'd1: register_rdata = CONFIG_VALUE;
        3'd2: register_rdata = {26'd0, fine_split};
        3'd3: register_rdata = {23'd0, stat_alarm, stat_synth_status};
        3'd4: register_rdata = {16'd0, ref_enable};
        3'd5: register_rdata = alarm_mask;
        3'd6: register_rdata = {16'd0, stat_qualified};
        default: register_rdata = {16'd0, stat_too_fast};
      endcase
    end else if (is_ratio) begin
      register_rdata = {16'd0, ref_ratio[ratio_index]};
    end else if (is_chan) begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (chan_index == 4'(c)) begin
          case (chan_word)
            2'd0: register_rdata = {16'd0, chan_cfg[c]};
            2'd1: register_rdata = {16'd0, stat_chan[c*16 +: 16]};
            2'd2: register_rdata = stat_chan_fw[c*48 +: 32];
            default: register_rdata = {16'd0, fw_high[c]};
          endcase
        end
      end
    end
  end

  // ==========================================================================
  // cfg_clk phase seen in sys_clk
  // ==========================================================================

  // first_half is the sys_clk cycle that ends at the falling edge of cfg_clk
  logic cfg_phase;
  logic phase_seen;
  logic second_half;
  logic first_half;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n_sync) begin
    if (!cfg_rst_n_sync)
      cfg_phase <= 1'b0;
    else
      cfg_phase <= ~cfg_phase;
  end

  always_ff @(posedge sys_clk) begin
    phase_seen <= cfg_phase;
  end

  assign second_half = (cfg_phase == phase_seen);
  assign first_half  = ~second_half;

  // ==========================================================================
  // Read capture
  // ==========================================================================

  // Status comes from sys_clk registers that may change at any sys_clk edge.
  // Register reads are therefore captured at the sys_clk edge in the middle
  // of the cfg_clk cycle, where no cfg_clk edge falls, so that the cfg_clk
  // side never samples a value as it changes, in silicon or in simulation.
  logic [15:0] fw_high_select;

  always_comb begin
    fw_high_select = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (chan_index == 4'(c))
        fw_high_select = stat_chan_fw[c*48+32 +: 16];
    end
  end

  logic capture_clk;

  clock_gate u_capture_gate (
    .clk     (sys_clk),
    .enable  (first_half),
    .scan_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    read_capture    <= register_rdata;
    fw_high_capture <= fw_high_select;
  end

  // ==========================================================================
  // Gains access, cfg_clk side
  // ==========================================================================

  logic        gains_started;
  logic        command_toggle;
  logic        response_toggle;
  logic        response_error;
  logic [31:0] read_data;
  logic        gains_refuse;
  logic        gains_answered;

  // an access that waited through a sys_clk reset never starts
  assign gains_refuse   = ~gains_started & (bus_abort | ~cfg_sys_rst_n);
  assign gains_answered = gains_started & (command_toggle == response_toggle);

  assign bus_done  = bus_valid & (~is_gains | gains_refuse | gains_answered);
  assign bus_error = ~mapped | (is_gains & (gains_refuse | response_error));
  assign bus_rdata = is_gains ? read_data : read_capture;

  always_ff @(posedge cfg_clk or negedge cfg_rst_n_sync) begin
    if (!cfg_rst_n_sync) begin
      gains_started  <= 1'b0;
      command_toggle <= 1'b0;
    end else if (bus_valid && is_gains) begin
      if (!gains_started && !gains_refuse) begin
        gains_started  <= 1'b1;
        command_toggle <= ~command_toggle;
      end else if (gains_answered) begin
        gains_started <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Sticky too-fast flags
  // ==========================================================================

  logic [15:0] too_fast_clear;

  assign too_fast_clear = (register_write && is_low && low_index == 3'd7 && second_half)
                        ? (bus_wdata[15:0] & write_mask[15:0]) : 16'd0;

  always_ff @(posedge sys_clk) begin
    if (!sys_rst_n || !cfg_rst_n_sync)
      stat_too_fast <= '0;
    else
      stat_too_fast <= (stat_too_fast & ~too_fast_clear) | stat_too_fast_set;
  end

  // ==========================================================================
  // Gains access, sys_clk side
  // ==========================================================================

  logic [1:0]  exec_state;
  logic [1:0]  exec_state_next;
  logic        command_pending;
  logic        wide_low;
  logic        wide_high;
  logic        pair_staged;
  logic        pair_pending;
  logic        respond;
  logic        respond_error;
  logic        answer;
  logic        answer_error;
  logic        held_error;
  logic        stage_low;
  logic        stage_high;
  logic        apply_grant;
  logic        pair_applied;

  logic        staged_valid;
  logic        staged_pending;
  logic [6:0]  staged_pair;
  logic [31:0] staged_low_data;
  logic [3:0]  staged_low_strb;
  logic [31:0] staged_high_data;
  logic [3:0]  staged_high_strb;
  logic        apply_high;
  logic        apply_high_next;
  logic        staged_pending_next;
  logic        staging_clear;

  logic        present_command;
  logic        present_apply;
  logic [3:0]  apply_strb;

  // no command is taken while the cfg_clk reset is active
  assign command_pending = (command_toggle != response_toggle) & cfg_rst_n_sync;

  // wide pairs: PN, FWLIM, ILIM of each channel, PNOM of each input
  always_comb begin
    if (gains_word < 8'd160) begin
      wide_low  = (gains_word[3:0] == 4'd2) || (gains_word[3:0] == 4'd4) || (gains_word[3:0] == 4'd6);
      wide_high = (gains_word[3:0] == 4'd3) || (gains_word[3:0] == 4'd5) || (gains_word[3:0] == 4'd7);
    end else if (gains_word < 8'd224) begin
      wide_low  = (gains_word[1:0] == 2'd0);
      wide_high = (gains_word[1:0] == 2'd1);
    end else begin
      wide_low  = 1'b0;
      wide_high = 1'b0;
    end
  end

  assign pair_staged  = staged_valid & (staged_pair == gains_word[7:1]);
  assign pair_pending = staged_pending & (staged_pair == gains_word[7:1]);

  // executor
  always_comb begin
    exec_state_next = exec_state;
    respond         = 1'b0;
    respond_error   = 1'b0;
    stage_low       = 1'b0;
    stage_high      = 1'b0;
    case (exec_state)
      EXEC_IDLE: begin
        if (command_pending) begin
          if (!sys_rst_n) begin
            respond       = 1'b1;
            respond_error = 1'b1;
          end else if (bus_write && wide_low) begin
            if (!staged_pending) begin
              stage_low = 1'b1;
              respond   = 1'b1;
            end
          end else if (bus_write && wide_high) begin
            if (!staged_pending) begin
              stage_high    = pair_staged;
              respond       = 1'b1;
              respond_error = ~pair_staged;
            end
          end else if (bus_write || !pair_pending) begin
            exec_state_next = EXEC_REQUEST;
          end
        end
      end
      EXEC_REQUEST: begin
        if (!sys_rst_n) begin
          respond         = 1'b1;
          respond_error   = 1'b1;
          exec_state_next = EXEC_IDLE;
        end else if (gains_grant && !gains_req_window) begin
          if (bus_write) begin
            respond         = 1'b1;
            exec_state_next = EXEC_IDLE;
          end else begin
            exec_state_next = EXEC_DATA;
          end
        end
      end
      EXEC_DATA: begin
        if (!sys_rst_n) begin
          respond         = 1'b1;
          respond_error   = 1'b1;
          exec_state_next = EXEC_IDLE;
        end else if (gains_rvalid) begin
          respond         = 1'b1;
          exec_state_next = EXEC_IDLE;
        end
      end
      default: begin
        if (first_half)
          exec_state_next = EXEC_IDLE;
      end
    endcase

    // the answer waits for the edge in the middle of a cfg_clk cycle
    if (respond && !first_half)
      exec_state_next = EXEC_ANSWER;
  end

  assign answer       = (respond || exec_state == EXEC_ANSWER) && first_half;
  assign answer_error = (exec_state == EXEC_ANSWER) ? held_error : respond_error;

  // pair application, low word first
  assign apply_grant  = gains_grant & gains_req_window & sys_rst_n;
  assign pair_applied = apply_grant & apply_high;

  always_comb begin
    if (!sys_rst_n)
      apply_high_next = 1'b0;
    else if (apply_grant)
      apply_high_next = ~apply_high;
    else
      apply_high_next = apply_high;
  end

  assign staged_pending_next = (staged_pending & ~pair_applied) | stage_high;

  // Request for the next cycle. A command goes ahead of a pair's low word
  // but never between its two words, and none goes out while the cfg_clk
  // reset is active, since the request registers run on through it.
  assign present_command = (exec_state_next == EXEC_REQUEST) & ~apply_high_next & cfg_rst_n_sync;
  assign present_apply   = staged_pending_next & ~present_command & sys_rst_n;
  assign apply_strb      = apply_high_next ? staged_high_strb : staged_low_strb;

  // A completed pair and its requests are cleared only while both resets are
  // asserted, so that either reset alone leaves the pair to be applied.
  assign staging_clear = ~sys_rst_n & ~cfg_rst_n_sync;

  always_ff @(posedge sys_clk) begin
    if (!cfg_rst_n_sync) begin
      exec_state      <= EXEC_IDLE;
      response_toggle <= 1'b0;
      response_error  <= 1'b0;
      held_error      <= 1'b0;
      staged_valid    <= 1'b0;
    end else begin
      exec_state <= exec_state_next;

      // response
      if (respond)
        held_error <= respond_error;
      if (answer) begin
        response_toggle <= command_toggle;
        response_error  <= answer_error;
      end

      // lone low word
      if (stage_low)
        staged_valid <= 1'b1;
      else if (pair_applied)
        staged_valid <= 1'b0;
    end
  end

  always_ff @(posedge sys_clk) begin
    if (staging_clear) begin
      staged_pending   <= 1'b0;
      staged_pair      <= '0;
      apply_high       <= 1'b0;
      gains_req        <= 1'b0;
      gains_req_write  <= 1'b0;
      gains_req_window <= 1'b0;
      gains_req_addr   <= '0;
      gains_req_wdata  <= '0;
      gains_req_bm     <= '0;
    end else begin
      // staging register
      if (stage_low)
        staged_pair <= gains_word[7:1];
      staged_pending <= staged_pending_next;
      apply_high     <= apply_high_next;

      // request outputs
      gains_req        <= present_command | present_apply;
      gains_req_window <= present_apply;
      if (present_command) begin
        gains_req_write <= bus_write;
        gains_req_addr  <= gains_word;
        gains_req_wdata <= bus_wdata;
        gains_req_bm    <= write_mask;
      end else begin
        gains_req_write <= 1'b1;
        gains_req_addr  <= {staged_pair, apply_high_next};
        gains_req_wdata <= apply_high_next ? staged_high_data : staged_low_data;
        gains_req_bm    <= {{8{apply_strb[3]}}, {8{apply_strb[2]}}, {8{apply_strb[1]}}, {8{apply_strb[0]}}};
      end
    end
  end

  // read data and staged words
  logic read_data_load;
  logic staged_low_load;
  logic staged_high_load;
  logic read_data_clk;
  logic staged_low_clk;
  logic staged_high_clk;

  assign read_data_load   = !cfg_rst_n_sync || (exec_state == EXEC_DATA && gains_rvalid);
  assign staged_low_load  = staging_clear || stage_low;
  assign staged_high_load = staging_clear || stage_high;

  clock_gate u_read_data_gate (
    .clk     (sys_clk),
    .enable  (read_data_load),
    .scan_en (scan_en),
    .gclk    (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    if (!cfg_rst_n_sync)
      read_data <= '0;
    else
      read_data <= gains_rdata;
  end

  clock_gate u_staged_low_gate (
    .clk     (sys_clk),
    .enable  (staged_low_load),
    .scan_en (scan_en),
    .gclk    (staged_low_clk)
  );

  always_ff @(posedge staged_low_clk) begin
    if (staging_clear) begin
      staged_low_data <= '0;
      staged_low_strb <= '0;
    end else begin
      staged_low_data <= bus_wdata;
      staged_low_strb <= bus_wstrb;
    end
  end

  clock_gate u_staged_high_gate (
    .clk     (sys_clk),
    .enable  (staged_high_load),
    .scan_en (scan_en),
    .gclk    (staged_high_clk)
  );

  always_ff @(posedge staged_high_clk) begin
    if (staging_clear) begin
      staged_high_data <= '0;
      staged_high_strb <= '0;
    end else begin
      staged_high_data <= bus_wdata;
      staged_high_strb <= bus_wstrb;
    end
  end

endmodule
