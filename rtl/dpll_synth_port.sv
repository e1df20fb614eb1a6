// ============================================================================
// dpll_synth_port.sv - synthesizer word, status input and alarm
// ============================================================================

module dpll_synth_port #(
  parameter int CHANNELS = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Word of the finished update
  input  logic                   send,
  input  logic [3:0]             send_channel,
  input  logic [47:0]            freq_word,

  // Alarm terms
  input  logic [CHANNELS-1:0]    chan_alarm,
  input  logic [CHANNELS*16-1:0] cfg_chan,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            cfg_alarm_mask,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]            cfg_ref_enable,
  input  logic [15:0]            too_fast,

  // Pins
  input  logic [7:0]             synth_status,
  output logic [47:0]            synth_freq_word,
  output logic [3:0]             synth_channel,
  output logic                   synth_valid,
  output logic                   alarm,

  // Status
  output logic [7:0]             status_sampled,
  output logic [CHANNELS*48-1:0] chan_fw
);

  logic [CHANNELS-1:0] channel_enabled;
  logic                channel_alarm_any;
  logic                too_fast_any;
  logic                output_load;
  logic                output_clk;

  // Output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synth_valid <= 1'b0;
    end else begin
      synth_valid <= send;
    end
  end

  // Word and channel, clocked only when a word is sent and while in reset.
  // The gate is written here because its enable reads the reset, which
  // passes the reset synchronizer's test bypass; synthesis infers no gate
  // for an enable that reads the ports through it (run 040).
  assign output_load = !rst_n || send;

  clock_gate u_output_gate (
    .clk     (clk),
    .enable  (output_load),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      synth_freq_word <= '0;
      synth_channel <= '0;
    end else begin
      synth_freq_word <= freq_word;
      synth_channel <= send_channel;
    end
  end

  // Status input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_sampled <= '0;
    end else begin
      status_sampled <= synth_status;
    end
  end

  // Alarm
  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_enabled[c] = cfg_chan[c*16];
    end
  end

  assign channel_alarm_any = |(chan_alarm & channel_enabled & cfg_alarm_mask[CHANNELS-1:0]);
  assign too_fast_any = |(too_fast & cfg_ref_enable) & cfg_alarm_mask[16];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alarm <= 1'b0;
    end else begin
      alarm <= channel_alarm_any || too_fast_any || (!status_sampled[0] && cfg_alarm_mask[17]);
    end
  end

  // Last word per channel, clocked only when that channel sends
  for (genvar c = 0; c < CHANNELS; c++) begin : g_last_word
    logic        word_clk;
    logic        word_load;
    logic [47:0] last_word;

    assign word_load = !rst_n || (send && send_channel == 4'(c));

    clock_gate u_word_gate (
      .clk     (clk),
      .enable  (word_load),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!rst_n) begin
        last_word <= '0;
      end else begin
        last_word <= freq_word;
      end
    end

    assign chan_fw[c*48 +: 48] = last_word;
  end

endmodule
