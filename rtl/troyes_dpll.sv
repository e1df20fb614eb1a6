// ============================================================================
// troyes_dpll.sv - time-shared DPLL and holdover engine, top level
// ============================================================================

module troyes_dpll #(
  parameter int CHANNELS = 8
) (
  // Clocks, resets and test
  input  logic        sys_clk,
  input  logic        rst_n,
  output logic        cfg_clk_o,
  input  logic        cfg_rst_n,
  input  logic        scan_clk,
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  // AXI4-Lite slave
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // References
  input  logic [15:0] ref_clk,
  input  logic [95:0] ref_fine,

  // Synthesizer
  output logic [47:0] synth_freq_word,
  output logic [3:0]  synth_channel,
  output logic        synth_valid,
  input  logic [7:0]  synth_status,
  output logic        alarm
);

  localparam int BANKS = CHANNELS / 2;

  // Clocks and resets
  logic        sys_clk_root;
  logic        cfg_clk_root;
  logic [15:0] ref_clk_root;
  logic        sys_rst_n;
  logic        cfg_rst_n_sync;
  logic        cfg_sys_rst_n;
  logic [15:0] ref_enable_sys;
  logic [15:0] ref_rst_n;

  // Configuration and status
  logic [15:0]            cfg_ref_enable;
  logic [16*16-1:0]       cfg_ref_ratio;
  logic [5:0]             cfg_fine_split;
  logic [31:0]            cfg_alarm_mask;
  logic [CHANNELS*16-1:0] cfg_chan;
  logic [15:0]            qualified;
  logic [15:0]            too_fast_set;
  logic [15:0]            too_fast;
  logic [CHANNELS*16-1:0] stat_chan;
  logic [CHANNELS*48-1:0] stat_chan_fw;
  logic [CHANNELS-1:0]    chan_alarm;
  logic [7:0]             synth_status_sampled;

  // References
  logic [47:0]      time_now;
  logic [16*48-1:0] ts_all;
  logic [16*16-1:0] cnt_all;
  logic [5:0]       fine_first;

  // Register bus
  logic        bus_valid;
  logic        bus_write;
  logic [15:2] bus_addr;
  logic [31:0] bus_wdata;
  logic [3:0]  bus_wstrb;
  logic        bus_abort;
  logic        bus_done;
  logic        bus_error;
  logic [31:0] bus_rdata;

  // Gains requests
  logic        gains_req;
  logic        gains_req_write;
  logic        gains_req_window;
  logic [7:0]  gains_req_addr;
  logic [31:0] gains_req_wdata;
  logic [31:0] gains_req_bm;
  logic        gains_grant;
  logic        gains_rvalid;

  // Monitor window
  logic       mon_active;
  logic [3:0] mon_input;
  logic [3:0] mon_cycle;
  logic [7:0] mon_gains_addr;

  // Memory ports
  logic        gains_men;
  logic        gains_wen;
  logic        gains_ren;
  logic [7:0]  gains_addr;
  logic [31:0] gains_din;
  logic [31:0] gains_bm;
  logic [31:0] gains_dout;
  logic        state_men;
  logic        state_wen;
  logic        state_ren;
  logic [7:0]  state_addr;
  logic [63:0] state_din;
  logic [63:0] state_dout;
  logic        est_men;
  logic        est_wen;
  logic        est_ren;
  logic [7:0]  est_addr;
  logic [47:0] est_din;
  logic [47:0] est_dout;
  logic        monitor_men;
  logic        monitor_wen;
  logic        monitor_ren;
  logic [7:0]  monitor_addr;
  logic [47:0] monitor_din;
  logic [47:0] monitor_dout;
  logic [BANKS-1:0] hist_men;
  logic        hist_wen;
  logic        hist_ren;
  logic [7:0]  hist_addr;
  logic [3:0]  hist_bank;
  logic [63:0] hist_din;
  logic [63:0] hist_dout [BANKS];
  logic [63:0] hist_selected;

  // Microinstruction
  logic [10:0] mul0_ctl;
  logic [10:0] mul1_ctl;
  logic [41:0] acc0_ctl;
  logic [41:0] acc1_ctl;
  logic [46:0] acc0_base_hot;
  logic [59:0] acc0_second_hot;
  logic [46:0] acc1_base_hot;
  logic [59:0] acc1_second_hot;
  logic [5:0]  norm_ctl;
  logic [4:0]  gains_load;
  logic [3:0]  state_load;
  logic [4:0]  est_load;
  logic        hist_load;
  logic [3:0]  state_store;
  logic [4:0]  est_store;
  logic        hist_store;
  logic        edge_load;
  logic [1:0]  block_check;
  logic [3:0]  fine_check;
  logic        step_advance;
  logic        alarm_eval;
  logic        avg_commit;
  logic        snap_commit;

  // Update of the slot
  logic        init_update;
  logic        track_update;
  logic        hold_update;
  logic        buildout_update;
  logic        hold_source;
  logic [47:0] snap_ts;
  logic [15:0] snap_cnt;
  logic [6:0]  status_bits;
  logic        new_edge;
  logic        sample_due;
  logic [6:0]  hist_ptr;
  logic        phase_alarm;
  logic        gain_half;
  logic [47:0] freq_word;
  logic        send;
  logic [3:0]  send_channel;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Clocks, resets and time base
  // ==========================================================================

  dpll_clock_reset u_clock_reset (
    .sys_clk        (sys_clk),
    .scan_clk       (scan_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .rst_n          (rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .ref_clk        (ref_clk),
    .cfg_ref_enable (cfg_ref_enable),
    .sys_clk_root   (sys_clk_root),
    .cfg_clk_root   (cfg_clk_root),
    .ref_clk_root   (ref_clk_root),
    .cfg_clk_o      (cfg_clk_o),
    .sys_rst_n      (sys_rst_n),
    .cfg_rst_n_sync (cfg_rst_n_sync),
    .cfg_sys_rst_n  (cfg_sys_rst_n),
    .ref_enable_sys (ref_enable_sys),
    .ref_rst_n      (ref_rst_n)
  );

  dpll_time_counter u_time_counter (
    .clk      (sys_clk_root),
    .rst_n    (sys_rst_n),
    .time_now (time_now)
  );

  // ==========================================================================
  // Reference inputs
  // ==========================================================================

  // first code of the rising-edge sampler, FINE_SPLIT above 32 acting as 32
  assign fine_first = (cfg_fine_split > 6'd32) ? 6'd32 : cfg_fine_split;

  for (genvar n = 0; n < 16; n++) begin : g_ref
    dpll_phase_detector u_ref (
      .ref_clk    (ref_clk_root[n]),
      .ref_rst_n  (ref_rst_n[n]),
      .ref_fine   (ref_fine[6*n +: 6]),
      .ratio      (cfg_ref_ratio[16*n +: 16]),
      .clk        (sys_clk_root),
      .rst_n      (sys_rst_n),
      .scan_en    (scan_en),
      .enable     (ref_enable_sys[n]),
      .fine_first (fine_first),
      .time_now   (time_now),
      .ts         (ts_all[48*n +: 48]),
      .cnt        (cnt_all[16*n +: 16])
    );
  end

  dpll_freq_monitor u_freq_monitor (
    .clk          (sys_clk_root),
    .rst_n        (sys_rst_n),
    .scan_en      (scan_en),
    .mon_active   (mon_active),
    .mon_input    (mon_input),
    .mon_cycle    (mon_cycle),
    .ts_all       (ts_all),
    .cnt_all      (cnt_all),
    .ref_enable   (ref_enable_sys),
    .gains_addr   (mon_gains_addr),
    .gains_rdata  (gains_dout),
    .mem_men      (monitor_men),
    .mem_wen      (monitor_wen),
    .mem_ren      (monitor_ren),
    .mem_addr     (monitor_addr),
    .mem_din      (monitor_din),
    .mem_dout     (monitor_dout),
    .qualified    (qualified),
    .too_fast_set (too_fast_set)
  );

  // ==========================================================================
  // Channel engine
  // ==========================================================================

  dpll_sequencer #(
    .CHANNELS (CHANNELS)
  ) u_sequencer (
    .clk              (sys_clk_root),
    .rst_n            (sys_rst_n),
    .scan_en          (scan_en),
    .cfg_chan         (cfg_chan),
    .qualified        (qualified),
    .ts_all           (ts_all),
    .cnt_all          (cnt_all),
    .mon_active       (mon_active),
    .mon_input        (mon_input),
    .mon_cycle        (mon_cycle),
    .mon_gains_addr   (mon_gains_addr),
    .gains_req        (gains_req),
    .gains_req_write  (gains_req_write),
    .gains_req_window (gains_req_window),
    .gains_req_addr   (gains_req_addr),
    .gains_req_wdata  (gains_req_wdata),
    .gains_req_bm     (gains_req_bm),
    .gains_grant      (gains_grant),
    .gains_rvalid     (gains_rvalid),
    .gains_men        (gains_men),
    .gains_wen        (gains_wen),
    .gains_ren        (gains_ren),
    .gains_addr       (gains_addr),
    .gains_din        (gains_din),
    .gains_bm         (gains_bm),
    .state_men        (state_men),
    .state_wen        (state_wen),
    .state_ren        (state_ren),
    .state_addr       (state_addr),
    .est_men          (est_men),
    .est_wen          (est_wen),
    .est_ren          (est_ren),
    .est_addr         (est_addr),
    .hist_men         (hist_men),
    .hist_wen         (hist_wen),
    .hist_ren         (hist_ren),
    .hist_addr        (hist_addr),
    .hist_bank        (hist_bank),
    .mul0_ctl         (mul0_ctl),
    .mul1_ctl         (mul1_ctl),
    .acc0_ctl         (acc0_ctl),
    .acc1_ctl         (acc1_ctl),
    .acc0_base_hot    (acc0_base_hot),
    .acc0_second_hot  (acc0_second_hot),
    .acc1_base_hot    (acc1_base_hot),
    .acc1_second_hot  (acc1_second_hot),
    .norm_ctl         (norm_ctl),
    .gains_load       (gains_load),
    .state_load       (state_load),
    .est_load         (est_load),
    .hist_load        (hist_load),
    .state_store      (state_store),
    .est_store        (est_store),
    .hist_store       (hist_store),
    .edge_load        (edge_load),
    .block_check      (block_check),
    .fine_check       (fine_check),
    .step_advance     (step_advance),
    .alarm_eval       (alarm_eval),
    .avg_commit       (avg_commit),
    .snap_commit      (snap_commit),
    .init_update      (init_update),
    .track_update     (track_update),
    .hold_update      (hold_update),
    .buildout_update  (buildout_update),
    .hold_source      (hold_source),
    .snap_ts          (snap_ts),
    .snap_cnt         (snap_cnt),
    .status_bits      (status_bits),
    .new_edge         (new_edge),
    .sample_due       (sample_due),
    .hist_ptr         (hist_ptr),
    .phase_alarm      (phase_alarm),
    .gain_half        (gain_half),
    .send             (send),
    .send_channel     (send_channel),
    .stat_chan        (stat_chan),
    .chan_alarm       (chan_alarm)
  );

  assign hist_selected = hist_dout[hist_bank[$clog2(BANKS)-1:0]];

  dpll_datapath u_datapath (
    .clk             (sys_clk_root),
    .rst_n           (sys_rst_n),
    .scan_en         (scan_en),
    .mul0_ctl        (mul0_ctl),
    .mul1_ctl        (mul1_ctl),
    .acc0_ctl        (acc0_ctl),
    .acc1_ctl        (acc1_ctl),
    .acc0_base_hot   (acc0_base_hot),
    .acc0_second_hot (acc0_second_hot),
    .acc1_base_hot   (acc1_base_hot),
    .acc1_second_hot (acc1_second_hot),
    .norm_ctl        (norm_ctl),
    .gains_load      (gains_load),
    .state_load      (state_load),
    .est_load        (est_load),
    .hist_load       (hist_load),
    .state_store     (state_store),
    .est_store       (est_store),
    .hist_store      (hist_store),
    .edge_load       (edge_load),
    .block_check     (block_check),
    .fine_check      (fine_check),
    .step_advance    (step_advance),
    .alarm_eval      (alarm_eval),
    .avg_commit      (avg_commit),
    .snap_commit     (snap_commit),
    .init_update     (init_update),
    .track_update    (track_update),
    .hold_update     (hold_update),
    .buildout_update (buildout_update),
    .hold_source     (hold_source),
    .snap_ts         (snap_ts),
    .snap_cnt        (snap_cnt),
    .status_bits     (status_bits),
    .gains_rdata     (gains_dout),
    .state_rdata     (state_dout),
    .est_rdata       (est_dout),
    .hist_rdata      (hist_selected),
    .state_wdata     (state_din),
    .est_wdata       (est_din),
    .hist_wdata      (hist_din),
    .new_edge        (new_edge),
    .sample_due      (sample_due),
    .hist_ptr        (hist_ptr),
    .phase_alarm     (phase_alarm),
    .gain_half       (gain_half),
    .freq_word       (freq_word)
  );

  dpll_synth_port #(
    .CHANNELS (CHANNELS)
  ) u_synth_port (
    .clk             (sys_clk_root),
    .rst_n           (sys_rst_n),
    .scan_en         (scan_en),
    .send            (send),
    .send_channel    (send_channel),
    .freq_word       (freq_word),
    .chan_alarm      (chan_alarm),
    .cfg_chan        (cfg_chan),
    .cfg_alarm_mask  (cfg_alarm_mask),
    .cfg_ref_enable  (cfg_ref_enable),
    .too_fast        (too_fast),
    .synth_status    (synth_status),
    .synth_freq_word (synth_freq_word),
    .synth_channel   (synth_channel),
    .synth_valid     (synth_valid),
    .alarm           (alarm),
    .status_sampled  (synth_status_sampled),
    .chan_fw         (stat_chan_fw)
  );

  // ==========================================================================
  // Configuration access
  // ==========================================================================

  dpll_axi_slave u_axi_slave (
    .clk           (cfg_clk_root),
    .rst_n         (cfg_rst_n_sync),
    .sys_rst_n     (cfg_sys_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .bus_valid     (bus_valid),
    .bus_write     (bus_write),
    .bus_addr      (bus_addr),
    .bus_wdata     (bus_wdata),
    .bus_wstrb     (bus_wstrb),
    .bus_abort     (bus_abort),
    .bus_done      (bus_done),
    .bus_error     (bus_error),
    .bus_rdata     (bus_rdata)
  );

  dpll_registers #(
    .CHANNELS (CHANNELS)
  ) u_registers (
    .sys_clk           (sys_clk_root),
    .sys_rst_n         (sys_rst_n),
    .cfg_clk           (cfg_clk_root),
    .cfg_rst_n_sync    (cfg_rst_n_sync),
    .cfg_sys_rst_n     (cfg_sys_rst_n),
    .scan_en           (scan_en),
    .bus_valid         (bus_valid),
    .bus_write         (bus_write),
    .bus_addr          (bus_addr),
    .bus_wdata         (bus_wdata),
    .bus_wstrb         (bus_wstrb),
    .bus_abort         (bus_abort),
    .bus_done          (bus_done),
    .bus_error         (bus_error),
    .bus_rdata         (bus_rdata),
    .cfg_ref_enable    (cfg_ref_enable),
    .cfg_ref_ratio     (cfg_ref_ratio),
    .cfg_fine_split    (cfg_fine_split),
    .cfg_alarm_mask    (cfg_alarm_mask),
    .cfg_chan          (cfg_chan),
    .stat_qualified    (qualified),
    .stat_too_fast_set (too_fast_set),
    .stat_too_fast     (too_fast),
    .stat_chan         (stat_chan),
    .stat_chan_fw      (stat_chan_fw),
    .stat_alarm        (alarm),
    .stat_synth_status (synth_status_sampled),
    .gains_req         (gains_req),
    .gains_req_write   (gains_req_write),
    .gains_req_window  (gains_req_window),
    .gains_req_addr    (gains_req_addr),
    .gains_req_wdata   (gains_req_wdata),
    .gains_req_bm      (gains_req_bm),
    .gains_grant       (gains_grant),
    .gains_rvalid      (gains_rvalid),
    .gains_rdata       (gains_dout)
  );

  // ==========================================================================
  // Memories
  // ==========================================================================

  sram_256x64 u_chan_state (
    .clk       (sys_clk_root),
    .test_mode (test_mode),
    .men       (state_men),
    .wen       (state_wen),
    .ren       (state_ren),
    .addr      (state_addr),
    .din       (state_din),
    .bm        ({64{1'b1}}),
    .dout      (state_dout)
  );

  for (genvar h = 0; h < BANKS; h++) begin : g_history
    sram_256x64 u_history (
      .clk       (sys_clk_root),
      .test_mode (test_mode),
      .men       (hist_men[h]),
      .wen       (hist_wen),
      .ren       (hist_ren),
      .addr      (hist_addr),
      .din       (hist_din),
      .bm        ({64{1'b1}}),
      .dout      (hist_dout[h])
    );
  end

  sram_256x48 u_estimator (
    .clk       (sys_clk_root),
    .test_mode (test_mode),
    .men       (est_men),
    .wen       (est_wen),
    .ren       (est_ren),
    .addr      (est_addr),
    .din       (est_din),
    .bm        ({48{1'b1}}),
    .dout      (est_dout)
  );

  sram_256x48 u_monitor (
    .clk       (sys_clk_root),
    .test_mode (test_mode),
    .men       (monitor_men),
    .wen       (monitor_wen),
    .ren       (monitor_ren),
    .addr      (monitor_addr),
    .din       (monitor_din),
    .bm        ({48{1'b1}}),
    .dout      (monitor_dout)
  );

  sram_256x32 u_gains (
    .clk       (sys_clk_root),
    .test_mode (test_mode),
    .men       (gains_men),
    .wen       (gains_wen),
    .ren       (gains_ren),
    .addr      (gains_addr),
    .din       (gains_din),
    .bm        (gains_bm),
    .dout      (gains_dout)
  );

endmodule
