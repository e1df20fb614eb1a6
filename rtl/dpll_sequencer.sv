// ============================================================================
// dpll_sequencer.sv - frame schedule, modes and step microprogram
// ============================================================================

module dpll_sequencer #(
  parameter int CHANNELS = 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Configuration and references
  input  logic [CHANNELS*16-1:0]  cfg_chan,
  input  logic [15:0]             qualified,
  input  logic [16*48-1:0]        ts_all,
  input  logic [16*16-1:0]        cnt_all,

  // Frequency monitor window
  output logic                    mon_active,
  output logic [3:0]              mon_input,
  output logic [3:0]              mon_cycle,
  input  logic [7:0]              mon_gains_addr,

  // Gains access requests
  input  logic                    gains_req,
  input  logic                    gains_req_write,
  input  logic                    gains_req_window,
  input  logic [7:0]              gains_req_addr,
  input  logic [31:0]             gains_req_wdata,
  input  logic [31:0]             gains_req_bm,
  output logic                    gains_grant,
  output logic                    gains_rvalid,

  // u_gains port
  output logic                    gains_men,
  output logic                    gains_wen,
  output logic                    gains_ren,
  output logic [7:0]              gains_addr,
  output logic [31:0]             gains_din,
  output logic [31:0]             gains_bm,

  // u_chan_state and u_estimator ports
  output logic                    state_men,
  output logic                    state_wen,
  output logic                    state_ren,
  output logic [7:0]              state_addr,
  output logic                    est_men,
  output logic                    est_wen,
  output logic                    est_ren,
  output logic [7:0]              est_addr,

  // u_history ports
  output logic [CHANNELS/2-1:0]   hist_men,
  output logic                    hist_wen,
  output logic                    hist_ren,
  output logic [7:0]              hist_addr,
  output logic [3:0]              hist_bank,

  // Datapath microinstruction
  output logic [10:0]             mul0_ctl,
  output logic [10:0]             mul1_ctl,
  output logic [41:0]             acc0_ctl,
  output logic [41:0]             acc1_ctl,
  output logic [46:0]             acc0_base_hot,
  output logic [59:0]             acc0_second_hot,
  output logic [46:0]             acc1_base_hot,
  output logic [59:0]             acc1_second_hot,
  output logic [5:0]              norm_ctl,
  output logic [4:0]              gains_load,
  output logic [3:0]              state_load,
  output logic [4:0]              est_load,
  output logic                    hist_load,
  output logic [3:0]              state_store,
  output logic [4:0]              est_store,
  output logic                    hist_store,
  output logic                    edge_load,
  output logic [1:0]              block_check,
  output logic [3:0]              fine_check,
  output logic                    step_advance,
  output logic                    alarm_eval,
  output logic                    avg_commit,
  output logic                    snap_commit,

  // Update of the slot
  output logic                    init_update,
  output logic                    track_update,
  output logic                    hold_update,
  output logic                    buildout_update,
  output logic                    hold_source,
  output logic [47:0]             snap_ts,
  output logic [15:0]             snap_cnt,
  output logic [6:0]              status_bits,
  input  logic                    new_edge,
  input  logic                    sample_due,
  input  logic [6:0]              hist_ptr,
  input  logic                    phase_alarm,
  input  logic                    gain_half,

  // Synthesizer word and status
  output logic                    send,
  output logic [3:0]              send_channel,
  output logic [CHANNELS*16-1:0]  stat_chan,
  output logic [CHANNELS-1:0]     chan_alarm
);

  // ==========================================================================
  // Microinstruction encodings
  // ==========================================================================

  // Multiplier operand a
  localparam logic [4:0] MA_PN_HIGH   = 5'd0;
  localparam logic [4:0] MA_PN_LOW    = 5'd1;
  localparam logic [4:0] MA_EDGE_DIFF = 5'd2;
  localparam logic [4:0] MA_KI        = 5'd3;
  localparam logic [4:0] MA_KP        = 5'd4;
  localparam logic [4:0] MA_COEF_A    = 5'd5;
  localparam logic [4:0] MA_COEF_A2   = 5'd6;
  localparam logic [4:0] MA_SN        = 5'd7;
  localparam logic [4:0] MA_RECIP     = 5'd8;
  localparam logic [4:0] MA_N1        = 5'd9;
  localparam logic [4:0] MA_N2        = 5'd10;
  localparam logic [4:0] MA_K1        = 5'd11;
  localparam logic [4:0] MA_K2_HIGH   = 5'd12;
  localparam logic [4:0] MA_HOLD_TERM = 5'd13;
  localparam logic [4:0] MA_THIRD     = 5'd14;
  localparam logic [4:0] MA_K2_LOW    = 5'd15;
  localparam logic [4:0] MA_N2_LOW    = 5'd16;
  localparam logic [4:0] MA_FW16      = 5'd17;

  // Multiplier operand b
  localparam logic [4:0] MB_FW16        = 5'd0;
  localparam logic [4:0] MB_PERIOD_HIGH = 5'd1;
  localparam logic [4:0] MB_PERIOD_LOW  = 5'd2;
  localparam logic [4:0] MB_PHASE_ERR   = 5'd3;
  localparam logic [4:0] MB_HOLD_TERM   = 5'd4;
  localparam logic [4:0] MB_COV01_HIGH  = 5'd5;
  localparam logic [4:0] MB_COV11_HIGH  = 5'd6;
  localparam logic [4:0] MB_COV12_HIGH  = 5'd7;
  localparam logic [4:0] MB_RECIP       = 5'd8;
  localparam logic [4:0] MB_NEWTON_U    = 5'd9;
  localparam logic [4:0] MB_SPLIT_HIGH  = 5'd10;
  localparam logic [4:0] MB_SPLIT_LOW   = 5'd11;
  localparam logic [4:0] MB_COV01_LOW   = 5'd12;
  localparam logic [4:0] MB_COV12_LOW   = 5'd13;
  localparam logic [4:0] MB_NOISE_HIGH  = 5'd14;
  localparam logic [4:0] MB_NOISE_LOW   = 5'd15;
  localparam logic [4:0] MB_COV11_LOW   = 5'd16;
  localparam logic [4:0] MB_Q2_HIGH     = 5'd17;
  localparam logic [4:0] MB_Q2_LOW      = 5'd18;
  localparam logic [4:0] MB_COEF_A      = 5'd19;
  localparam logic [4:0] MB_COV11_FINE  = 5'd20;
  localparam logic [4:0] MB_COV12_FINE  = 5'd21;
  localparam logic [4:0] MB_PERIOD_FINE_HIGH = 5'd22;
  localparam logic [4:0] MB_PERIOD_FINE_LOW  = 5'd23;

  // Accumulator operands
  localparam logic [5:0] OP_ZERO            = 6'd0;
  localparam logic [5:0] OP_ACC0_RAW        = 6'd1;
  localparam logic [5:0] OP_ACC1_RAW        = 6'd2;
  localparam logic [5:0] OP_PN              = 6'd3;
  localparam logic [5:0] OP_EDGE_TIME       = 6'd4;
  localparam logic [5:0] OP_INTEG           = 6'd5;
  localparam logic [5:0] OP_FREQ_WORD       = 6'd6;
  localparam logic [5:0] OP_SNAP_TS         = 6'd7;
  localparam logic [5:0] OP_EST_P           = 6'd8;
  localparam logic [5:0] OP_EST_F           = 6'd9;
  localparam logic [5:0] OP_EST_D           = 6'd10;
  localparam logic [5:0] OP_COV00           = 6'd11;
  localparam logic [5:0] OP_COV01           = 6'd12;
  localparam logic [5:0] OP_COV02           = 6'd13;
  localparam logic [5:0] OP_COV11           = 6'd14;
  localparam logic [5:0] OP_COV12           = 6'd15;
  localparam logic [5:0] OP_COV22           = 6'd16;
  localparam logic [5:0] OP_Q0              = 6'd17;
  localparam logic [5:0] OP_Q1              = 6'd18;
  localparam logic [5:0] OP_Q2              = 6'd19;
  localparam logic [5:0] OP_R_NOISE         = 6'd20;
  localparam logic [5:0] OP_AVG_ACC         = 6'd21;
  localparam logic [5:0] OP_HIST_SUM        = 6'd22;
  localparam logic [5:0] OP_OLD_SAMPLE      = 6'd23;
  localparam logic [5:0] OP_NEW_SAMPLE      = 6'd24;
  localparam logic [5:0] OP_SN              = 6'd25;
  localparam logic [5:0] OP_HOLD_SOURCE     = 6'd26;
  localparam logic [5:0] OP_SEED            = 6'd27;
  localparam logic [5:0] OP_TWO45           = 6'd28;
  localparam logic [5:0] OP_PHASE_LIMIT     = 6'd29;
  localparam logic [5:0] OP_PHASE_MAG       = 6'd30;
  localparam logic [5:0] OP_FINE            = 6'd31;
  localparam logic [5:0] OP_PERIOD          = 6'd32;
  localparam logic [5:0] OP_NORM_VALUE      = 6'd33;
  localparam logic [5:0] OP_COV02_RIGHT16   = 6'd34;
  localparam logic [5:0] OP_FREQ_WORD_LEFT8 = 6'd35;
  localparam logic [5:0] OP_EST_F_RIGHT24   = 6'd36;
  localparam logic [5:0] OP_FINE11          = 6'd37;
  localparam logic [5:0] OP_FINE12          = 6'd38;
  localparam logic [5:0] OP_FINE22          = 6'd39;
  localparam logic [5:0] OP_FINE22_TOP      = 6'd40;
  localparam logic [5:0] OP_LOW11           = 6'd41;
  localparam logic [5:0] OP_LOW12           = 6'd42;
  localparam logic [5:0] OP_HOLD11          = 6'd43;
  localparam logic [5:0] OP_HOLD22          = 6'd44;
  localparam logic [5:0] OP_FINE_D          = 6'd45;
  localparam logic [5:0] OP_EDGE_FINE       = 6'd46;

  // Shifted second operands, selected by codes of their own. From 46 up a
  // second operand's code names another value than a base operand's.
  localparam logic [5:0] OP_FREQ_WORD_RIGHT16 = 6'd46;
  localparam logic [5:0] OP_COV22_LEFT1     = 6'd47;
  localparam logic [5:0] OP_SN_RIGHT1       = 6'd48;
  localparam logic [5:0] OP_AVG_ACC_SHIFTED = 6'd49;
  localparam logic [5:0] OP_ACC1_RAW_RIGHT32 = 6'd50;
  localparam logic [5:0] OP_FINE22_TOP_LEFT1 = 6'd51;
  localparam logic [5:0] OP_Q2_LOW12_LEFT36 = 6'd52;
  localparam logic [5:0] OP_Q2_RIGHT12      = 6'd53;
  localparam logic [5:0] OP_Q2_LOW12_LEFT12 = 6'd54;
  localparam logic [5:0] OP_LOW11_RIGHT24   = 6'd55;
  localparam logic [5:0] OP_LOW12_RIGHT24   = 6'd56;
  localparam logic [5:0] OP_LOW22_RIGHT48   = 6'd57;
  localparam logic [5:0] OP_ACC1_RAW_RIGHT48 = 6'd58;
  localparam logic [5:0] OP_ACC1_RAW_RIGHT24 = 6'd59;

  // Product term shifts
  // A LOW code takes an unsigned field of the product, and a code ending in
  // LOW24 or LOW32 keeps that many bits of the shifted product.
  localparam logic [5:0] PS_OFF           = 6'd0;
  localparam logic [5:0] PS_NONE          = 6'd1;
  localparam logic [5:0] PS_LEFT1         = 6'd2;
  localparam logic [5:0] PS_LEFT23        = 6'd3;
  localparam logic [5:0] PS_RIGHT7        = 6'd4;
  localparam logic [5:0] PS_RIGHT8        = 6'd5;
  localparam logic [5:0] PS_RIGHT9        = 6'd6;
  localparam logic [5:0] PS_RIGHT21       = 6'd7;
  localparam logic [5:0] PS_RIGHT22       = 6'd8;
  localparam logic [5:0] PS_RIGHT23       = 6'd9;
  localparam logic [5:0] PS_RIGHT24       = 6'd10;
  localparam logic [5:0] PS_RIGHT30       = 6'd11;
  localparam logic [5:0] PS_RIGHT31       = 6'd12;
  localparam logic [5:0] PS_RIGHT32       = 6'd13;
  localparam logic [5:0] PS_LEFT2         = 6'd14;
  localparam logic [5:0] PS_LEFT11        = 6'd15;
  localparam logic [5:0] PS_RIGHT12       = 6'd16;
  localparam logic [5:0] PS_LOW7_LEFT25   = 6'd17;
  localparam logic [5:0] PS_LEFT8         = 6'd18;
  localparam logic [5:0] PS_RIGHT15       = 6'd19;
  localparam logic [5:0] PS_RIGHT16       = 6'd20;
  localparam logic [5:0] PS_RIGHT20       = 6'd21;
  localparam logic [5:0] PS_RIGHT35       = 6'd22;
  localparam logic [5:0] PS_RIGHT44       = 6'd23;
  localparam logic [5:0] PS_RIGHT45       = 6'd24;
  localparam logic [5:0] PS_LEFT3         = 6'd25;
  localparam logic [5:0] PS_LOW12_LEFT12  = 6'd26;
  localparam logic [5:0] PS_LOW21_LEFT3   = 6'd27;
  localparam logic [5:0] PS_LOW22_LEFT2   = 6'd28;
  localparam logic [5:0] PS_LOW22_LEFT26  = 6'd29;
  localparam logic [5:0] PS_LOW23_LEFT1   = 6'd30;
  localparam logic [5:0] PS_LOW45_LEFT3   = 6'd31;
  localparam logic [5:0] PS_RIGHT11_LOW24 = 6'd32;
  localparam logic [5:0] PS_RIGHT20_LOW24 = 6'd33;
  localparam logic [5:0] PS_RIGHT21_LOW24 = 6'd34;
  localparam logic [5:0] PS_RIGHT17       = 6'd35;
  localparam logic [5:0] PS_LOW17_LEFT15  = 6'd36;
  localparam logic [5:0] PS_LOW9_LEFT23   = 6'd37;
  localparam logic [5:0] PS_LEFT9         = 6'd38;
  localparam logic [5:0] PS_RIGHT40       = 6'd39;
  localparam logic [5:0] PS_RIGHT8_LOW32  = 6'd40;
  localparam logic [5:0] PS_LOW32         = 6'd41;

  // Result formats
  localparam logic [2:0] FM_RAW         = 3'd0;
  localparam logic [2:0] FM_SAT48       = 3'd1;
  localparam logic [2:0] FM_SAT24       = 3'd2;
  localparam logic [2:0] FM_SAT24_SHR23 = 3'd3;
  localparam logic [2:0] FM_WRAP_SAT24  = 3'd4;
  localparam logic [2:0] FM_CLAMP       = 3'd5;
  localparam logic [2:0] FM_DIAGONAL    = 3'd6;

  // Destinations
  localparam logic [5:0] DS_NONE       = 6'd0;
  localparam logic [5:0] DS_FW16       = 6'd1;
  localparam logic [5:0] DS_PERIOD     = 6'd2;
  localparam logic [5:0] DS_EDGE_TIME  = 6'd3;
  localparam logic [5:0] DS_PHASE_ERR  = 6'd4;
  localparam logic [5:0] DS_INTEG      = 6'd5;
  localparam logic [5:0] DS_FREQ_WORD  = 6'd6;
  localparam logic [5:0] DS_HOLD_TERM  = 6'd7;
  localparam logic [5:0] DS_EST_P      = 6'd8;
  localparam logic [5:0] DS_EST_F      = 6'd9;
  localparam logic [5:0] DS_EST_D      = 6'd10;
  localparam logic [5:0] DS_COV00      = 6'd11;
  localparam logic [5:0] DS_COV01      = 6'd12;
  localparam logic [5:0] DS_COV02      = 6'd13;
  localparam logic [5:0] DS_COV11      = 6'd14;
  localparam logic [5:0] DS_COV12      = 6'd15;
  localparam logic [5:0] DS_COV22      = 6'd16;
  localparam logic [5:0] DS_NORM_VALUE = 6'd17;
  localparam logic [5:0] DS_RECIP      = 6'd18;
  localparam logic [5:0] DS_NEWTON_U   = 6'd19;
  localparam logic [5:0] DS_FINE       = 6'd20;
  localparam logic [5:0] DS_K1         = 6'd21;
  localparam logic [5:0] DS_K2         = 6'd22;
  localparam logic [5:0] DS_SPLIT      = 6'd23;
  localparam logic [5:0] DS_AVG_ACC    = 6'd24;
  localparam logic [5:0] DS_NEW_SAMPLE = 6'd25;
  localparam logic [5:0] DS_HIST_SUM   = 6'd26;
  localparam logic [5:0] DS_HOLD_WORD  = 6'd27;
  localparam logic [5:0] DS_COEF_A2    = 6'd28;
  localparam logic [5:0] DS_LOW11      = 6'd29;
  localparam logic [5:0] DS_LOW12      = 6'd30;
  localparam logic [5:0] DS_LOW22      = 6'd31;
  localparam logic [5:0] DS_HOLD11     = 6'd32;
  localparam logic [5:0] DS_HOLD22     = 6'd33;
  localparam logic [5:0] DS_PERIOD_FINE = 6'd34;
  localparam logic [5:0] DS_EDGE_FINE  = 6'd35;

  // Write conditions
  localparam logic [2:0] GT_ALWAYS = 3'd0;
  localparam logic [2:0] GT_TRACK  = 3'd1;
  localparam logic [2:0] GT_HOLD   = 3'd2;
  localparam logic [2:0] GT_SAMPLE = 3'd3;
  localparam logic [2:0] GT_STEP   = 3'd4;

  // Running sum of the row
  localparam logic RS_UPDATE = 1'b0;
  localparam logic RS_KEEP   = 1'b1;

  // Block hold checks
  localparam logic [1:0] BC_ACC0_ABOVE   = 2'd1;
  localparam logic [1:0] BC_ACC1_OUTSIDE = 2'd2;
  localparam logic [1:0] BC_ACC1_ABOVE   = 2'd3;

  // Fine word checks
  localparam logic [3:0] FC_ALWAYS   = 4'd1;
  localparam logic [3:0] FC_TRACK    = 4'd2;
  localparam logic [3:0] FC_STEP_COV = 4'd3;
  localparam logic [3:0] FC_STEP_22  = 4'd4;
  localparam logic [3:0] FC_NEW_22   = 4'd5;
  localparam logic [3:0] FC_NEW_D    = 4'd6;
  localparam logic [3:0] FC_NEW_11   = 4'd7;
  localparam logic [3:0] FC_NEW_12   = 4'd8;

  // Normalisation
  localparam logic [1:0] NO_COUNT = 2'd1;
  localparam logic [1:0] NO_SHIFT = 2'd2;

  localparam logic [1:0] NS_VALUE      = 2'd0;
  localparam logic [1:0] NS_COV11_WIDE = 2'd2;
  localparam logic [1:0] NS_COV12_WIDE = 2'd3;

  localparam logic [1:0] ND_SN = 2'd0;
  localparam logic [1:0] ND_N1 = 2'd2;
  localparam logic [1:0] ND_N2 = 2'd3;

  // Modes
  localparam logic [1:0] MODE_INIT = 2'd0;
  localparam logic [1:0] MODE_LOCK = 2'd1;
  localparam logic [1:0] MODE_HOLD = 2'd2;

  localparam int LAST_CHANNEL = CHANNELS - 1;
  localparam int CHANNEL_BITS = $clog2(CHANNELS);

  function automatic logic [10:0] mul(input logic [4:0] a_sel, input logic [4:0] b_sel);
    mul = {b_sel, a_sel, 1'b1};
  endfunction

  function automatic logic [41:0] acc(
    input logic [5:0] base_sel,
    input logic [5:0] second_sel,
    input logic       second_negate,
    input logic [5:0] term0_shift,
    input logic       term0_negate,
    input logic [5:0] term1_shift,
    input logic       term1_negate,
    input logic [2:0] format,
    input logic       limit_fwlim,
    input logic [5:0] dest,
    input logic [2:0] gate,
    input logic       running_sum
  );
    acc = {1'b1, running_sum, gate, dest, limit_fwlim, format, term1_negate, term1_shift, term0_negate,
           term0_shift, second_negate, second_sel, base_sel};
  endfunction

  function automatic logic [5:0] norm(input logic [1:0] op, input logic [1:0] source, input logic [1:0] dest);
    norm = {dest, source, op};
  endfunction

  // ==========================================================================
  // Frame position
  // ==========================================================================

  logic [6:0] slot_cycle;
  logic [3:0] channel;
  logic       in_window;
  logic [7:0] window_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_cycle <= '0;
      channel <= '0;
      in_window <= 1'b0;
      window_cycle <= '0;
    end else if (in_window) begin
      window_cycle <= window_cycle + 8'd1;
      if (window_cycle == 8'd255) begin
        in_window <= 1'b0;
        channel <= '0;
        slot_cycle <= '0;
      end
    end else if (slot_cycle == 7'd95) begin
      slot_cycle <= '0;
      if (channel == 4'(LAST_CHANNEL)) begin
        in_window <= 1'b1;
        window_cycle <= '0;
      end else begin
        channel <= channel + 4'd1;
      end
    end else begin
      slot_cycle <= slot_cycle + 7'd1;
    end
  end

  assign mon_active = in_window;
  assign mon_input = window_cycle[7:4];
  assign mon_cycle = window_cycle[3:0];

  // Row two cycles ahead, whose microinstruction is loaded now
  logic       lead_valid;
  logic [6:0] lead_row;
  logic [3:0] lead_channel;

  always_comb begin
    lead_valid = 1'b0;
    lead_row = '0;
    lead_channel = channel;
    if (in_window) begin
      if (window_cycle >= 8'd254) begin
        lead_valid = 1'b1;
        lead_row = 7'(window_cycle - 8'd254);
        lead_channel = '0;
      end
    end else if (slot_cycle <= 7'd93) begin
      lead_valid = 1'b1;
      lead_row = slot_cycle + 7'd2;
    end else if (channel != 4'(LAST_CHANNEL)) begin
      lead_valid = 1'b1;
      lead_row = slot_cycle - 7'd94;
      lead_channel = channel + 4'd1;
    end
  end

  // ==========================================================================
  // Step microprogram
  // ==========================================================================

  logic [10:0] rom_mul0;
  logic [10:0] rom_mul1;
  logic [41:0] rom_acc0;
  logic [41:0] rom_acc1;
  logic [5:0]  rom_norm;
  logic        rom_edge_load;
  logic [1:0]  rom_block_check;
  logic [3:0]  rom_fine_check;
  logic        rom_step_advance;
  logic        rom_alarm_eval;
  logic        rom_avg_commit;
  logic        rom_snap_commit;

  // Rows count products at X1 and accumulations at A. A product is summed in
  // the accumulator two rows after it issues, so those rows name the products.
  always_comb begin
    rom_mul0 = '0;
    rom_mul1 = '0;
    rom_acc0 = '0;
    rom_acc1 = '0;
    rom_norm = '0;
    rom_edge_load = 1'b0;
    rom_block_check = '0;
    rom_fine_check = '0;
    rom_step_advance = 1'b0;
    rom_alarm_eval = 1'b0;
    rom_avg_commit = 1'b0;
    rom_snap_commit = 1'b0;
    case (lead_row)
      // Step sums: P11 + Q1 + P12 + P22 in acc0, P12 + 2 P22 in acc1
      7'd4: begin
        rom_acc0 = acc(OP_COV11, OP_Q1, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
        rom_acc1 = acc(OP_ZERO, OP_FREQ_WORD_RIGHT16, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT24, 1'b0, DS_FW16, GT_ALWAYS, RS_UPDATE);
      end
      7'd5: begin
        rom_edge_load = 1'b1;
      end
      7'd6: begin
        rom_acc0 = acc(OP_ACC0_RAW, OP_COV12, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
        rom_acc1 = acc(OP_COV12, OP_COV22_LEFT1, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
        rom_mul0 = mul(MA_COEF_A, MB_COEF_A);
      end
      // The fine words' sums wait in low11 and low12 while acc0 and acc1 keep the word sums
      7'd7: begin
        rom_acc0 = acc(OP_FINE11, OP_FINE12, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_LOW11, GT_ALWAYS, RS_KEEP);
      end
      7'd8: begin
        rom_acc0 = acc(OP_ACC0_RAW, OP_COV22, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
        rom_acc1 = acc(OP_ZERO, OP_ZERO, 1'b0, PS_RIGHT16, 1'b0, PS_OFF, 1'b0, FM_SAT24, 1'b0, DS_COEF_A2, GT_ALWAYS, RS_KEEP);
      end
      7'd9: begin
        rom_acc0 = acc(OP_LOW11, OP_FINE22_TOP, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_LOW11, GT_ALWAYS, RS_KEEP);
        rom_acc1 = acc(OP_FINE12, OP_FINE22_TOP_LEFT1, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_LOW12, GT_ALWAYS, RS_KEEP);
        rom_mul0 = mul(MA_COEF_A, MB_COV11_HIGH);
        rom_mul1 = mul(MA_COEF_A, MB_COV11_LOW);
      end
      // acc0 keeps the sum of row 8 for row 16, so its rows 10 to 14 write
      // registers only. Parts of P00' and P01' wait in new_sample, period and
      // cov01, and D = f - FW in split_operand for its products.
      7'd10: begin
        rom_acc0 = acc(OP_EST_F, OP_FREQ_WORD, 1'b1, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_SPLIT, GT_ALWAYS, RS_KEEP);
        rom_acc1 = acc(OP_FINE22, OP_Q2_LOW12_LEFT36, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_LOW22, GT_ALWAYS, RS_KEEP);
        rom_mul1 = mul(MA_COEF_A2, MB_COV11_HIGH);
      end
      7'd11: begin
        rom_acc0 = acc(OP_COV02_RIGHT16, OP_ZERO, 1'b0, PS_RIGHT8, 1'b0, PS_RIGHT31, 1'b0, FM_RAW, 1'b0, DS_PERIOD, GT_ALWAYS, RS_KEEP);
        rom_acc1 = acc(OP_ACC1_RAW, OP_Q2_RIGHT12, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_NORM_VALUE, GT_ALWAYS, RS_UPDATE);
        rom_mul0 = mul(MA_COEF_A, MB_COV12_HIGH);
        rom_mul1 = mul(MA_COEF_A, MB_COV12_LOW);
      end
      7'd12: begin
        rom_acc0 = acc(OP_Q0, OP_ZERO, 1'b0, PS_OFF, 1'b0, PS_RIGHT24, 1'b0, FM_RAW, 1'b0, DS_NEW_SAMPLE, GT_ALWAYS, RS_KEEP);
        rom_acc1 = acc(OP_COV22, OP_Q2_RIGHT12, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_HOLD22, GT_ALWAYS, RS_UPDATE);
        rom_mul0 = mul(MA_COEF_A, MB_COV01_HIGH);
        rom_mul1 = mul(MA_COEF_A, MB_COV01_LOW);
      end
      // x^2 in 2^-40 from fw16 * fw16, parked in period with x^2 (1 - x)
      // after it until the period's products issue in row 25
      7'd13: begin
        rom_acc0 = acc(OP_COV02, OP_ZERO, 1'b0, PS_RIGHT8, 1'b0, PS_RIGHT31, 1'b0, FM_SAT48, 1'b0, DS_COV02, GT_ALWAYS, RS_KEEP);
        rom_acc1 = acc(OP_FINE, OP_EST_D, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_FINE, GT_ALWAYS, RS_UPDATE);
        rom_mul1 = mul(MA_FW16, MB_FW16);
      end
      7'd14: begin
        rom_acc0 = acc(OP_NEW_SAMPLE, OP_ZERO, 1'b0, PS_RIGHT7, 1'b0, PS_RIGHT30, 1'b0, FM_RAW, 1'b0, DS_NEW_SAMPLE, GT_ALWAYS, RS_KEEP);
        rom_acc1 = acc(OP_COV01, OP_PERIOD, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_COV01, GT_ALWAYS, RS_KEEP);
        rom_mul0 = mul(MA_THIRD, MB_Q2_HIGH);
        rom_mul1 = mul(MA_THIRD, MB_Q2_LOW);
      end
      7'd15: begin
        rom_acc0 = acc(OP_EST_F, OP_ACC1_RAW_RIGHT32, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_EST_F, GT_ALWAYS, RS_UPDATE);
        rom_acc1 = acc(OP_ZERO, OP_ZERO, 1'b0, PS_OFF, 1'b0, PS_RIGHT24, 1'b0, FM_RAW, 1'b0, DS_PERIOD, GT_ALWAYS, RS_KEEP);
        rom_mul0 = mul(MA_COEF_A, MB_SPLIT_HIGH);
        rom_mul1 = mul(MA_COEF_A, MB_SPLIT_LOW);
      end
      7'd16: begin
        rom_acc0 = acc(OP_ACC0_RAW, OP_ZERO, 1'b0, PS_RIGHT12, 1'b0, PS_RIGHT35, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
        rom_acc1 = acc(OP_LOW11, OP_ZERO, 1'b0, PS_LOW12_LEFT12, 1'b0, PS_RIGHT11_LOW24, 1'b0, FM_RAW, 1'b0, DS_LOW11, GT_ALWAYS, RS_KEEP);
        rom_mul0 = mul(MA_COEF_A, MB_COV12_HIGH);
        rom_step_advance = 1'b1;
      end
      7'd17: begin
        rom_acc0 = acc(OP_LOW12, OP_Q2_LOW12_LEFT12, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_LOW12, GT_ALWAYS, RS_KEEP);
        rom_acc1 = acc(OP_EST_P, OP_ZERO, 1'b0, PS_LEFT8, 1'b0, PS_RIGHT15, 1'b0, FM_SAT48, 1'b0, DS_EST_P, GT_ALWAYS, RS_UPDATE);
        rom_mul1 = mul(MA_FW16, MB_PERIOD_LOW);
        rom_fine_check = FC_ALWAYS;
      end
      7'd18: begin
        rom_acc0 = acc(OP_COV01, OP_ZERO, 1'b0, PS_RIGHT24, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_COV01, GT_ALWAYS, RS_KEEP);
      end
      7'd19: begin
        rom_acc0 = acc(OP_ZERO, OP_HOLD_SOURCE, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_CLAMP, 1'b1, DS_HOLD_WORD, GT_HOLD, RS_UPDATE);
        rom_acc1 = acc(OP_PERIOD, OP_ZERO, 1'b0, PS_OFF, 1'b0, PS_RIGHT32, 1'b1, FM_RAW, 1'b0, DS_PERIOD, GT_ALWAYS, RS_KEEP);
      end
      // X11 and X12 take their fine sums' carries
      7'd20: begin
        rom_acc0 = acc(OP_ACC0_RAW, OP_LOW11_RIGHT24, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_HOLD11, GT_ALWAYS, RS_UPDATE);
        rom_acc1 = acc(OP_NORM_VALUE, OP_LOW12_RIGHT24, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_NORM_VALUE, GT_ALWAYS, RS_UPDATE);
      end
      7'd21: begin
        rom_acc1 = acc(OP_COV00, OP_NEW_SAMPLE, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_DIAGONAL, 1'b0, DS_COV00, GT_ALWAYS, RS_KEEP);
      end
      // The (f, d) block moves only in the update that closes a step, and is held
      // as a whole when X11, |X12| or X22 would pass 2^47 - 1.
      7'd22: begin
        rom_acc1 = acc(OP_HOLD22, OP_LOW22_RIGHT48, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_HOLD22, GT_ALWAYS, RS_UPDATE);
        rom_block_check = BC_ACC0_ABOVE;
      end
      // Alarm margin W, then W^2 - P00' left in acc1 for the alarm in row 33
      7'd23: begin
        rom_acc0 = acc(OP_PHASE_LIMIT, OP_PHASE_MAG, 1'b1, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT24, 1'b0, DS_HOLD_TERM, GT_ALWAYS, RS_UPDATE);
        rom_block_check = BC_ACC1_OUTSIDE;
      end
      7'd24: begin
        rom_acc0 = acc(OP_HOLD11, OP_ZERO, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_DIAGONAL, 1'b0, DS_COV11, GT_STEP, RS_UPDATE);
        rom_acc1 = acc(OP_HIST_SUM, OP_OLD_SAMPLE, 1'b1, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_HIST_SUM, GT_SAMPLE, RS_UPDATE);
        rom_block_check = BC_ACC1_ABOVE;
      end
      7'd25: begin
        rom_acc1 = acc(OP_NORM_VALUE, OP_ZERO, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_COV12, GT_STEP, RS_UPDATE);
        rom_mul0 = mul(MA_PN_HIGH, MB_PERIOD_LOW);
        rom_mul1 = mul(MA_PN_LOW, MB_PERIOD_LOW);
        rom_fine_check = FC_STEP_COV;
      end
      7'd26: begin
        rom_acc1 = acc(OP_HOLD22, OP_ZERO, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_DIAGONAL, 1'b0, DS_COV22, GT_STEP, RS_UPDATE);
        rom_fine_check = FC_STEP_22;
      end
      // Corrected period: whole fine units in acc0, the 2^-32 fraction in acc1,
      // and the fraction's carry added in row 31
      7'd27: begin
        rom_acc0 = acc(OP_PN, OP_ZERO, 1'b0, PS_RIGHT17, 1'b0, PS_RIGHT40, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
        rom_acc1 = acc(OP_ZERO, OP_ZERO, 1'b0, PS_LOW17_LEFT15, 1'b0, PS_RIGHT8_LOW32, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
        rom_mul0 = mul(MA_PN_HIGH, MB_FW16);
        rom_mul1 = mul(MA_PN_LOW, MB_FW16);
      end
      7'd28: begin
        rom_acc0 = acc(OP_COV11, OP_R_NOISE, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_NORM_VALUE, GT_ALWAYS, RS_UPDATE);
      end
      7'd29: begin
        rom_acc0 = acc(OP_ACC0_RAW, OP_ZERO, 1'b0, PS_RIGHT9, 1'b1, PS_RIGHT32, 1'b1, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
        rom_acc1 = acc(OP_ACC1_RAW, OP_ZERO, 1'b0, PS_LOW9_LEFT23, 1'b1, PS_LOW32, 1'b1, FM_RAW, 1'b0, DS_PERIOD_FINE, GT_ALWAYS, RS_UPDATE);
        rom_mul1 = mul(MA_HOLD_TERM, MB_HOLD_TERM);
      end
      7'd30: begin
        rom_norm = norm(NO_COUNT, NS_VALUE, ND_SN);
      end
      7'd31: begin
        rom_acc0 = acc(OP_ACC0_RAW, OP_ACC1_RAW_RIGHT32, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_PERIOD, GT_ALWAYS, RS_KEEP);
        rom_acc1 = acc(OP_ZERO, OP_COV00, 1'b1, PS_OFF, 1'b0, PS_NONE, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
      end
      7'd32: begin
        rom_norm = norm(NO_SHIFT, NS_VALUE, ND_SN);
      end
      // Predicted edge: the fraction in acc1 from row 35, the whole fine units
      // in acc0 from row 36, and the fraction's carry added in row 38
      7'd33: begin
        rom_mul0 = mul(MA_EDGE_DIFF, MB_PERIOD_FINE_HIGH);
        rom_mul1 = mul(MA_EDGE_DIFF, MB_PERIOD_FINE_LOW);
        rom_alarm_eval = 1'b1;
      end
      7'd34: begin
        rom_acc1 = acc(OP_SEED, OP_SN_RIGHT1, 1'b1, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT24, 1'b0, DS_RECIP, GT_ALWAYS, RS_UPDATE);
        rom_mul0 = mul(MA_EDGE_DIFF, MB_PERIOD_HIGH);
        rom_mul1 = mul(MA_EDGE_DIFF, MB_PERIOD_LOW);
        rom_norm = norm(NO_SHIFT, NS_COV11_WIDE, ND_N1);
      end
      7'd35: begin
        rom_acc1 = acc(OP_EDGE_FINE, OP_ZERO, 1'b0, PS_LEFT9, 1'b0, PS_NONE, 1'b0, FM_RAW, 1'b0, DS_EDGE_FINE, GT_TRACK, RS_UPDATE);
      end
      7'd36: begin
        rom_acc0 = acc(OP_EDGE_TIME, OP_ZERO, 1'b0, PS_LEFT23, 1'b0, PS_NONE, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
        rom_mul0 = mul(MA_SN, MB_RECIP);
        rom_norm = norm(NO_SHIFT, NS_COV12_WIDE, ND_N2);
      end
      7'd38: begin
        rom_acc0 = acc(OP_ACC0_RAW, OP_ACC1_RAW_RIGHT32, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_EDGE_TIME, GT_TRACK, RS_KEEP);
        rom_acc1 = acc(OP_TWO45, OP_ZERO, 1'b0, PS_NONE, 1'b1, PS_OFF, 1'b0, FM_SAT24_SHR23, 1'b0, DS_NEWTON_U, GT_ALWAYS, RS_UPDATE);
      end
      // Phase error Ep - ts from the whole part of Ep, positive for an early edge
      7'd40: begin
        rom_acc1 = acc(OP_EDGE_TIME, OP_SNAP_TS, 1'b1, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_WRAP_SAT24, 1'b0, DS_PHASE_ERR, GT_ALWAYS, RS_KEEP);
        rom_mul0 = mul(MA_RECIP, MB_NEWTON_U);
        rom_snap_commit = 1'b1;
      end
      7'd42: begin
        rom_acc1 = acc(OP_ZERO, OP_ZERO, 1'b0, PS_RIGHT21, 1'b0, PS_OFF, 1'b0, FM_SAT24, 1'b0, DS_RECIP, GT_ALWAYS, RS_UPDATE);
        rom_mul1 = mul(MA_KI, MB_PHASE_ERR);
      end
      7'd44: begin
        rom_acc0 = acc(OP_INTEG, OP_ZERO, 1'b0, PS_OFF, 1'b0, PS_NONE, 1'b0, FM_CLAMP, 1'b0, DS_INTEG, GT_TRACK, RS_KEEP);
        rom_mul0 = mul(MA_SN, MB_RECIP);
        rom_mul1 = mul(MA_KP, MB_PHASE_ERR);
      end
      7'd46: begin
        rom_acc0 = acc(OP_INTEG, OP_ZERO, 1'b0, PS_OFF, 1'b0, PS_NONE, 1'b0, FM_CLAMP, 1'b1, DS_FREQ_WORD, GT_TRACK, RS_KEEP);
        rom_acc1 = acc(OP_TWO45, OP_ZERO, 1'b0, PS_NONE, 1'b1, PS_OFF, 1'b0, FM_SAT24_SHR23, 1'b0, DS_NEWTON_U, GT_ALWAYS, RS_UPDATE);
      end
      // v is taken in 2^-8 FW units from f' and the top of its fine word
      7'd48: begin
        rom_acc0 = acc(OP_FREQ_WORD_LEFT8, OP_EST_F_RIGHT24, 1'b1, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_SPLIT, GT_ALWAYS, RS_KEEP);
        rom_mul0 = mul(MA_RECIP, MB_NEWTON_U);
      end
      7'd49: begin
        rom_acc0 = acc(OP_AVG_ACC, OP_FREQ_WORD, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_AVG_ACC, GT_TRACK, RS_KEEP);
      end
      7'd50: begin
        rom_acc1 = acc(OP_ZERO, OP_ZERO, 1'b0, PS_RIGHT21, 1'b0, PS_OFF, 1'b0, FM_SAT24, 1'b0, DS_RECIP, GT_ALWAYS, RS_UPDATE);
      end
      7'd51: begin
        rom_acc0 = acc(OP_ZERO, OP_AVG_ACC_SHIFTED, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_NEW_SAMPLE, GT_ALWAYS, RS_KEEP);
      end
      7'd52: begin
        rom_mul0 = mul(MA_SN, MB_RECIP);
      end
      7'd53: begin
        rom_acc0 = acc(OP_HIST_SUM, OP_NEW_SAMPLE, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_HIST_SUM, GT_SAMPLE, RS_KEEP);
      end
      7'd54: begin
        rom_acc1 = acc(OP_TWO45, OP_ZERO, 1'b0, PS_NONE, 1'b1, PS_OFF, 1'b0, FM_SAT24_SHR23, 1'b0, DS_NEWTON_U, GT_ALWAYS, RS_UPDATE);
      end
      // The commit takes priority over the history sum's write, so it follows
      // row 53 by two rows.
      7'd55: begin
        rom_avg_commit = 1'b1;
      end
      7'd56: begin
        rom_mul0 = mul(MA_RECIP, MB_NEWTON_U);
      end
      7'd58: begin
        rom_acc1 = acc(OP_ZERO, OP_ZERO, 1'b0, PS_RIGHT21, 1'b0, PS_OFF, 1'b0, FM_SAT24, 1'b0, DS_RECIP, GT_ALWAYS, RS_UPDATE);
      end
      // Gains K1 and K2, K2 with 48 bits from the two parts of N2
      7'd60: begin
        rom_mul0 = mul(MA_N1, MB_RECIP);
      end
      7'd61: begin
        rom_mul0 = mul(MA_N2_LOW, MB_RECIP);
        rom_mul1 = mul(MA_N2, MB_RECIP);
      end
      7'd62: begin
        rom_acc0 = acc(OP_ZERO, OP_ZERO, 1'b0, PS_RIGHT21, 1'b0, PS_OFF, 1'b0, FM_SAT24, 1'b0, DS_K1, GT_ALWAYS, RS_UPDATE);
      end
      7'd63: begin
        rom_acc1 = acc(OP_ZERO, OP_ZERO, 1'b0, PS_RIGHT20, 1'b0, PS_LEFT3, 1'b0, FM_SAT48, 1'b0, DS_K2, GT_ALWAYS, RS_UPDATE);
      end
      // Correction of f, d and P22
      7'd64: begin
        rom_mul0 = mul(MA_K1, MB_SPLIT_HIGH);
        rom_mul1 = mul(MA_K1, MB_SPLIT_LOW);
      end
      7'd65: begin
        rom_mul0 = mul(MA_K2_HIGH, MB_COV12_HIGH);
        rom_mul1 = mul(MA_K2_HIGH, MB_COV12_LOW);
      end
      // The fine word's sum carries (K1 * vL) >>> 30 above bit 32, and row 68 adds
      // that to f' + ((K1 * vH) >>> 7) from acc0.
      7'd66: begin
        rom_acc0 = acc(OP_EST_F, OP_ZERO, 1'b0, PS_RIGHT7, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
        rom_acc1 = acc(OP_FINE, OP_ZERO, 1'b0, PS_LOW7_LEFT25, 1'b0, PS_LEFT2, 1'b0, FM_RAW, 1'b0, DS_FINE, GT_TRACK, RS_UPDATE);
      end
      // P22's word in acc0 and its fine word in acc1, from row 67 to row 73
      7'd67: begin
        rom_acc0 = acc(OP_COV22, OP_ZERO, 1'b0, PS_LEFT1, 1'b1, PS_RIGHT22, 1'b1, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
        rom_acc1 = acc(OP_FINE22, OP_ZERO, 1'b0, PS_OFF, 1'b0, PS_LOW22_LEFT26, 1'b1, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
        rom_mul0 = mul(MA_K2_HIGH, MB_COV12_FINE);
        rom_mul1 = mul(MA_K2_LOW, MB_COV12_HIGH);
      end
      7'd68: begin
        rom_acc0 = acc(OP_ACC0_RAW, OP_ACC1_RAW_RIGHT32, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_EST_F, GT_TRACK, RS_UPDATE);
        rom_mul0 = mul(MA_K2_HIGH, MB_SPLIT_HIGH);
        rom_mul1 = mul(MA_K2_HIGH, MB_SPLIT_LOW);
      end
      7'd69: begin
        rom_acc0 = acc(OP_ACC0_RAW, OP_ZERO, 1'b0, PS_RIGHT45, 1'b1, PS_RIGHT22, 1'b1, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
        rom_acc1 = acc(OP_ACC1_RAW, OP_ZERO, 1'b0, PS_LOW45_LEFT3, 1'b1, PS_LOW22_LEFT26, 1'b1, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
        rom_mul0 = mul(MA_K2_LOW, MB_COV12_LOW);
        rom_mul1 = mul(MA_K2_LOW, MB_COV12_FINE);
      end
      7'd70: begin
        rom_acc0 = acc(OP_EST_D, OP_ZERO, 1'b0, PS_LEFT11, 1'b0, PS_RIGHT12, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
        rom_acc1 = acc(OP_FINE_D, OP_ZERO, 1'b0, PS_OFF, 1'b0, PS_LOW12_LEFT12, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
        rom_mul0 = mul(MA_K2_LOW, MB_SPLIT_HIGH);
        rom_mul1 = mul(MA_K2_LOW, MB_SPLIT_LOW);
        rom_fine_check = FC_TRACK;
      end
      // K2L * P12'F is below 2^46, so it reaches P22's word as 0
      7'd71: begin
        rom_acc0 = acc(OP_ACC0_RAW, OP_ZERO, 1'b0, PS_RIGHT45, 1'b1, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
        rom_acc1 = acc(OP_ACC1_RAW, OP_ZERO, 1'b0, PS_LOW45_LEFT3, 1'b1, PS_RIGHT20, 1'b1, FM_RAW, 1'b0, DS_LOW22, GT_ALWAYS, RS_UPDATE);
      end
      7'd72: begin
        rom_acc0 = acc(OP_ACC0_RAW, OP_ZERO, 1'b0, PS_RIGHT12, 1'b0, PS_RIGHT35, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
        rom_acc1 = acc(OP_ACC1_RAW, OP_ZERO, 1'b0, PS_LOW12_LEFT12, 1'b0, PS_RIGHT11_LOW24, 1'b0, FM_RAW, 1'b0, DS_LOW12, GT_ALWAYS, RS_UPDATE);
      end
      // Rows 73 to 80 take P11 and P12 as K x R while K1 is at least one half,
      // and as (1 - K1) P' below, each word in acc0 and its fine word in acc1.
      7'd73: begin
        rom_acc0 = acc(OP_ACC0_RAW, OP_ACC1_RAW_RIGHT48, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_DIAGONAL, 1'b0, DS_COV22, GT_TRACK, RS_UPDATE);
        if (gain_half) begin
          rom_mul0 = mul(MA_K1, MB_NOISE_HIGH);
          rom_mul1 = mul(MA_K1, MB_NOISE_LOW);
        end else begin
          rom_mul0 = mul(MA_K1, MB_COV11_HIGH);
          rom_mul1 = mul(MA_K1, MB_COV11_LOW);
        end
      end
      7'd74: begin
        rom_acc0 = acc(OP_ACC0_RAW, OP_ACC1_RAW_RIGHT24, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_EST_D, GT_TRACK, RS_UPDATE);
        if (gain_half) begin
          rom_mul0 = mul(MA_K2_HIGH, MB_NOISE_HIGH);
          rom_mul1 = mul(MA_K2_HIGH, MB_NOISE_LOW);
        end else begin
          rom_mul0 = mul(MA_K1, MB_COV12_HIGH);
          rom_mul1 = mul(MA_K1, MB_COV12_LOW);
        end
      end
      7'd75: begin
        if (gain_half) begin
          rom_acc0 = acc(OP_ZERO, OP_ZERO, 1'b0, PS_NONE, 1'b0, PS_RIGHT23, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
          rom_acc1 = acc(OP_ZERO, OP_ZERO, 1'b0, PS_OFF, 1'b0, PS_LOW23_LEFT1, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
        end else begin
          rom_acc0 = acc(OP_COV11, OP_ZERO, 1'b0, PS_LEFT1, 1'b1, PS_RIGHT22, 1'b1, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
          rom_acc1 = acc(OP_FINE11, OP_ZERO, 1'b0, PS_OFF, 1'b0, PS_LOW22_LEFT2, 1'b1, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
          rom_mul0 = mul(MA_K1, MB_COV11_FINE);
        end
        rom_fine_check = FC_NEW_22;
      end
      7'd76: begin
        if (gain_half) begin
          rom_acc0 = acc(OP_ZERO, OP_ZERO, 1'b0, PS_LEFT2, 1'b0, PS_RIGHT21, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
          rom_acc1 = acc(OP_ZERO, OP_ZERO, 1'b0, PS_OFF, 1'b0, PS_LOW21_LEFT3, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
          rom_mul0 = mul(MA_K2_LOW, MB_NOISE_HIGH);
          rom_mul1 = mul(MA_K2_LOW, MB_NOISE_LOW);
        end else begin
          rom_acc0 = acc(OP_COV12, OP_ZERO, 1'b0, PS_LEFT1, 1'b1, PS_RIGHT22, 1'b1, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
          rom_acc1 = acc(OP_FINE12, OP_ZERO, 1'b0, PS_OFF, 1'b0, PS_LOW22_LEFT2, 1'b1, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
          rom_mul0 = mul(MA_K1, MB_COV12_FINE);
        end
        rom_fine_check = FC_NEW_D;
      end
      7'd77: begin
        if (gain_half) begin
          rom_acc0 = acc(OP_ACC0_RAW, OP_ZERO, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
          rom_acc1 = acc(OP_ACC1_RAW, OP_ZERO, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_LOW11, GT_ALWAYS, RS_UPDATE);
        end else begin
          rom_acc0 = acc(OP_ACC0_RAW, OP_ZERO, 1'b0, PS_RIGHT45, 1'b1, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
          rom_acc1 = acc(OP_ACC1_RAW, OP_ZERO, 1'b0, PS_RIGHT21_LOW24, 1'b1, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_LOW11, GT_ALWAYS, RS_UPDATE);
        end
      end
      7'd78: begin
        if (gain_half) begin
          rom_acc0 = acc(OP_ACC0_RAW, OP_ZERO, 1'b0, PS_RIGHT21, 1'b0, PS_RIGHT44, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
          rom_acc1 = acc(OP_ACC1_RAW, OP_ZERO, 1'b0, PS_LOW21_LEFT3, 1'b0, PS_RIGHT20_LOW24, 1'b0, FM_RAW, 1'b0, DS_LOW12, GT_ALWAYS, RS_UPDATE);
        end else begin
          rom_acc0 = acc(OP_ACC0_RAW, OP_ZERO, 1'b0, PS_RIGHT45, 1'b1, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS, RS_UPDATE);
          rom_acc1 = acc(OP_ACC1_RAW, OP_ZERO, 1'b0, PS_RIGHT21_LOW24, 1'b1, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_LOW12, GT_ALWAYS, RS_UPDATE);
        end
      end
      7'd79: begin
        rom_acc0 = acc(OP_ACC0_RAW, OP_ACC1_RAW_RIGHT24, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_DIAGONAL, 1'b0, DS_COV11, GT_TRACK, RS_UPDATE);
      end
      7'd80: begin
        rom_acc0 = acc(OP_ACC0_RAW, OP_ACC1_RAW_RIGHT24, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_COV12, GT_TRACK, RS_UPDATE);
      end
      7'd81: begin
        rom_fine_check = FC_NEW_11;
      end
      7'd82: begin
        rom_fine_check = FC_NEW_12;
      end
      default: begin
      end
    endcase
  end

  // Microinstruction register, one cycle ahead of its row
  logic       ctl_valid;
  logic [6:0] ctl_row;
  logic [3:0] ctl_channel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_valid <= 1'b0;
      ctl_row <= '0;
      ctl_channel <= '0;
      mul0_ctl <= '0;
      mul1_ctl <= '0;
      acc0_ctl <= '0;
      acc1_ctl <= '0;
      acc0_base_hot <= '0;
      acc0_second_hot <= '0;
      acc1_base_hot <= '0;
      acc1_second_hot <= '0;
      norm_ctl <= '0;
      edge_load <= 1'b0;
      block_check <= '0;
      fine_check <= '0;
      step_advance <= 1'b0;
      alarm_eval <= 1'b0;
      avg_commit <= 1'b0;
      snap_commit <= 1'b0;
    end else begin
      ctl_valid <= lead_valid;
      ctl_row <= lead_row;
      ctl_channel <= lead_channel;
      mul0_ctl <= lead_valid ? rom_mul0 : '0;
      mul1_ctl <= lead_valid ? rom_mul1 : '0;
      acc0_ctl <= lead_valid ? rom_acc0 : '0;
      acc1_ctl <= lead_valid ? rom_acc1 : '0;
      // Operand selects also leave one-hot, so the datapath's operand muxes
      // decode nothing in the cycle that uses them.
      acc0_base_hot <= lead_valid ? 47'd1 << rom_acc0[5:0] : '0;
      acc0_second_hot <= lead_valid ? 60'd1 << rom_acc0[11:6] : '0;
      acc1_base_hot <= lead_valid ? 47'd1 << rom_acc1[5:0] : '0;
      acc1_second_hot <= lead_valid ? 60'd1 << rom_acc1[11:6] : '0;
      norm_ctl <= lead_valid ? rom_norm : '0;
      edge_load <= lead_valid & rom_edge_load;
      block_check <= lead_valid ? rom_block_check : '0;
      fine_check <= lead_valid ? rom_fine_check : '0;
      step_advance <= lead_valid & rom_step_advance;
      alarm_eval <= lead_valid & rom_alarm_eval;
      avg_commit <= lead_valid & rom_avg_commit;
      snap_commit <= lead_valid & rom_snap_commit;
    end
  end

  // ==========================================================================
  // Port schedule of the channel memories
  // ==========================================================================

  logic       row_gains_read;
  logic       row_gains_held;
  logic [3:0] row_gains_word;
  logic       row_state_read;
  logic [2:0] row_state_read_word;
  logic       row_est_read;
  logic [3:0] row_est_read_word;
  logic       row_state_write;
  logic [2:0] row_state_write_word;
  logic       row_est_write;
  logic [3:0] row_est_write_word;

  // Reads in the order the recursion needs them. Row 7 reads nothing, but
  // AXI is still held off until row 16, since the model's bus timing, and
  // so every bench run, has the port busy through row 15.
  always_comb begin
    row_gains_held = ctl_valid && ctl_row <= 7'd15;
    row_gains_read = row_gains_held && ctl_row != 7'd7;
    case (ctl_row[3:0])
      4'd0:    row_gains_word = 4'd11;
      4'd1:    row_gains_word = 4'd13;
      4'd2:    row_gains_word = 4'd8;
      4'd3:    row_gains_word = 4'd12;
      4'd4:    row_gains_word = 4'd10;
      4'd5:    row_gains_word = 4'd2;
      4'd6:    row_gains_word = 4'd3;
      4'd8:    row_gains_word = 4'd15;
      4'd9:    row_gains_word = 4'd1;
      4'd10:   row_gains_word = 4'd0;
      4'd11:   row_gains_word = 4'd6;
      4'd12:   row_gains_word = 4'd7;
      4'd13:   row_gains_word = 4'd4;
      4'd14:   row_gains_word = 4'd5;
      default: row_gains_word = 4'd14;
    endcase

    row_est_read = ctl_valid && ctl_row <= 7'd12;
    case (ctl_row[3:0])
      4'd0:    row_est_read_word = 4'd6;
      4'd1:    row_est_read_word = 4'd7;
      4'd2:    row_est_read_word = 4'd8;
      4'd3:    row_est_read_word = 4'd11;
      4'd4:    row_est_read_word = 4'd12;
      4'd5:    row_est_read_word = 4'd1;
      4'd6:    row_est_read_word = 4'd5;
      4'd7:    row_est_read_word = 4'd4;
      4'd8:    row_est_read_word = 4'd2;
      4'd9:    row_est_read_word = 4'd9;
      4'd10:   row_est_read_word = 4'd10;
      4'd11:   row_est_read_word = 4'd0;
      default: row_est_read_word = 4'd3;
    endcase

    row_state_read = ctl_valid && ctl_row <= 7'd5;
    case (ctl_row[2:0])
      3'd0:    row_state_read_word = 3'd2;
      3'd1:    row_state_read_word = 3'd0;
      3'd2:    row_state_read_word = 3'd1;
      3'd3:    row_state_read_word = 3'd3;
      3'd4:    row_state_read_word = 3'd4;
      default: row_state_read_word = 3'd5;
    endcase

    // The covariance fine words (words 11 and 12) go first, in rows 83 and
    // 84, then the fine word and the step count (words 9 and 10) in rows 85
    // and 86, and words 0 to 8 in rows 87 to 95.
    row_est_write = ctl_valid && ctl_row >= 7'd83;
    case (ctl_row)
      7'd83:   row_est_write_word = 4'd11;
      7'd84:   row_est_write_word = 4'd12;
      7'd85:   row_est_write_word = 4'd9;
      7'd86:   row_est_write_word = 4'd10;
      default: row_est_write_word = 4'(ctl_row - 7'd87);
    endcase
    // E's fraction (word 5) goes in row 90, words 0 to 4 in rows 91 to 95
    row_state_write = ctl_valid && ctl_row >= 7'd90;
    row_state_write_word = ctl_row == 7'd90 ? 3'd5 : 3'(ctl_row - 7'd91);
  end

  // ==========================================================================
  // Slot start: reference selection and update kind
  // ==========================================================================

  logic [1:0]  mode             [CHANNELS];
  logic [3:0]  stored_input     [CHANNELS];
  logic        stored_valid     [CHANNELS];
  logic        init_second      [CHANNELS];
  logic [CHANNELS-1:0] init_request;
  logic [CHANNELS-1:0] enable_seen;

  logic [14:4] slot_cfg;
  logic [15:0] slot_qualified;
  logic [63:0] primary_snap;
  logic [63:0] secondary_snap;
  logic        slot_enabled;
  logic        slot_second;
  logic        active_valid;
  logic [3:0]  active_input;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0] cfg_now;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]  primary_now;
  logic [3:0]  secondary_now;
  logic        channel_request_now;
  logic        channel_init_now;

  logic [CHANNEL_BITS-1:0] channel_index;

  assign channel_index = channel[CHANNEL_BITS-1:0];
  // channel select, zero past the last channel
  always_comb begin
    cfg_now = '0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel == 4'(c)) begin
        cfg_now = cfg_chan[c*16 +: 16];
      end
    end
  end
  assign primary_now = cfg_now[7:4];
  assign secondary_now = cfg_now[11:8];

  // A rise first seen in this cycle counts with the requests already taken,
  // so the enable and its INIT come from the same sample of CHAN_CFG.
  assign channel_request_now = init_request[channel_index] || (cfg_now[0] && !enable_seen[channel_index]);
  assign channel_init_now = channel_request_now || mode[channel_index] == MODE_INIT;

  // Slot cycle 0 samples the configuration, the qualifications and both
  // snapshots. The registers with a reset are clocked only in that cycle and
  // while in reset. Their gate is written here because its enable reads the
  // reset, which passes the reset synchronizer's test bypass; synthesis
  // infers no gate for an enable that reads the ports through it (run 040).
  logic slot_start_load;
  logic slot_start_clk;

  assign slot_start_load = !rst_n || (!in_window && slot_cycle == 7'd0);

  clock_gate u_slot_start_gate (
    .clk     (clk),
    .enable  (slot_start_load),
    .scan_en (scan_en),
    .gclk    (slot_start_clk)
  );

  always_ff @(posedge slot_start_clk) begin
    if (!rst_n) begin
      slot_enabled <= 1'b0;
      init_update <= 1'b0;
      slot_second <= 1'b0;
      slot_cfg <= '0;
      slot_qualified <= '0;
    end else begin
      slot_enabled <= cfg_now[0];
      init_update <= channel_init_now;
      slot_second <= !channel_request_now && init_second[channel_index];
      slot_cfg <= cfg_now[14:4];
      slot_qualified <= qualified;
    end
  end

  always_ff @(posedge clk) begin
    if (!in_window && slot_cycle == 7'd0) begin
      primary_snap <= {ts_all[primary_now*48 +: 48], cnt_all[primary_now*16 +: 16]};
      secondary_snap <= {ts_all[secondary_now*48 +: 48], cnt_all[secondary_now*16 +: 16]};
    end
  end

  // Slot cycle 1 chooses the active input
  logic       primary_ok;
  logic       secondary_ok;
  logic       normal_update;
  logic [1:0] slot_mode;
  logic [3:0] slot_stored_input;
  logic       slot_stored_valid;

  assign primary_ok = slot_qualified[slot_cfg[7:4]] && !slot_cfg[13];
  assign secondary_ok = slot_qualified[slot_cfg[11:8]] && slot_cfg[12] && !slot_cfg[13];
  assign normal_update = slot_enabled && !init_update;
  assign slot_mode = mode[channel_index];
  assign slot_stored_input = stored_input[channel_index];
  assign slot_stored_valid = stored_valid[channel_index];

  // clocked only in slot cycle 1 and while in reset, as those of cycle 0
  logic slot_choice_load;
  logic slot_choice_clk;

  assign slot_choice_load = !rst_n || (!in_window && slot_cycle == 7'd1);

  clock_gate u_slot_choice_gate (
    .clk     (clk),
    .enable  (slot_choice_load),
    .scan_en (scan_en),
    .gclk    (slot_choice_clk)
  );

  always_ff @(posedge slot_choice_clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      active_input <= '0;
      hold_update <= 1'b0;
      buildout_update <= 1'b0;
      hold_source <= 1'b0;
    end else begin
      active_valid <= primary_ok || secondary_ok;
      active_input <= primary_ok ? slot_cfg[7:4] : slot_cfg[11:8];
      hold_update <= normal_update && !(primary_ok || secondary_ok);
      buildout_update <= normal_update && (primary_ok || secondary_ok)
                         && (slot_mode != MODE_LOCK || !slot_stored_valid
                             || slot_stored_input != (primary_ok ? slot_cfg[7:4] : slot_cfg[11:8]));
      hold_source <= slot_cfg[14];
    end
  end

  always_ff @(posedge clk) begin
    if (!in_window && slot_cycle == 7'd1) begin
      {snap_ts, snap_cnt} <= primary_ok ? primary_snap : secondary_snap;
    end
  end

  // Slot cycle 5 has the edge count difference
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_update <= 1'b0;
    end else if (!in_window && slot_cycle == 7'd5) begin
      track_update <= normal_update && active_valid && !buildout_update && new_edge;
    end
  end

  // ==========================================================================
  // Channel status
  // ==========================================================================

  logic [1:0] next_mode;
  logic [3:0] next_input;
  logic       next_valid;
  logic       next_alarm;
  logic       next_second;
  logic       slot_end;

  assign slot_end = !in_window && slot_cycle == 7'd95 && slot_enabled;

  always_comb begin
    next_mode = slot_mode;
    next_input = slot_stored_input;
    next_valid = slot_stored_valid;
    next_alarm = 1'b0;
    next_second = 1'b0;
    if (init_update) begin
      next_mode = slot_second ? MODE_HOLD : MODE_INIT;
      next_valid = 1'b0;
      next_second = !slot_second;
    end else if (hold_update) begin
      next_mode = MODE_HOLD;
      next_alarm = phase_alarm;
    end else begin
      next_mode = MODE_LOCK;
      if (buildout_update) begin
        next_input = active_input;
        next_valid = 1'b1;
      end
    end
  end

  assign status_bits = {next_valid, next_input, next_mode};

  // Each channel's status bank is clocked only at the end of its own slot
  for (genvar c = 0; c < CHANNELS; c++) begin : g_status
    logic status_clk;
    logic status_load;
    logic alarm_bit;

    assign status_load = !rst_n || (slot_end && channel == 4'(c));

    clock_gate u_status_gate (
      .clk     (clk),
      .enable  (status_load),
      .scan_en (scan_en),
      .gclk    (status_clk)
    );

    logic [1:0] mode_bits;
    logic [3:0] input_bits;
    logic       valid_bit;
    logic       second_bit;

    always_ff @(posedge status_clk) begin
      if (!rst_n) begin
        mode_bits <= MODE_INIT;
        input_bits <= '0;
        valid_bit <= 1'b0;
        second_bit <= 1'b0;
        alarm_bit <= 1'b0;
      end else begin
        mode_bits <= next_mode;
        input_bits <= next_input;
        valid_bit <= next_valid;
        second_bit <= next_second;
        alarm_bit <= next_alarm;
      end
    end

    assign mode[c] = mode_bits;
    assign stored_input[c] = input_bits;
    assign stored_valid[c] = valid_bit;
    assign init_second[c] = second_bit;
    assign chan_alarm[c] = alarm_bit;
    assign stat_chan[c*16 +: 16] = {6'd0, alarm_bit, valid_bit, input_bits, 2'd0, mode_bits};
  end

  // A rising enable asks for INIT, taken at the channel's next slot start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_seen <= '1;
      init_request <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        enable_seen[c] <= cfg_chan[c*16];
        if (!in_window && slot_cycle == 7'd0 && channel == 4'(c) && cfg_chan[c*16]) begin
          init_request[c] <= 1'b0;
        end else if (cfg_chan[c*16] && !enable_seen[c]) begin
          init_request[c] <= 1'b1;
        end
      end
    end
  end

  // Word to the synthesizer at the end of the slot
  assign send = slot_end && !init_update;
  assign send_channel = channel;

  // ==========================================================================
  // Memory port registers
  // ==========================================================================

  logic       write_slot;
  logic       normal_slot;
  logic       hist_read_now;
  logic       hist_write_now;
  logic [7:0] hist_sample_addr;
  logic       init_hist_write;
  logic       sample_taken;

  assign write_slot = slot_enabled && ctl_channel == channel && !in_window;
  assign normal_slot = write_slot && !init_update;
  assign hist_read_now = normal_slot && ctl_valid && ctl_row == 7'd16 && track_update && sample_due;
  assign hist_write_now = normal_slot && ctl_valid && ctl_row == 7'd90 && sample_taken;
  assign init_hist_write = write_slot && init_update && ctl_valid && ctl_row >= 7'd16 && ctl_row <= 7'd79;

  // Channel state and estimator
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_men <= 1'b0;
      state_wen <= 1'b0;
      state_ren <= 1'b0;
      est_men <= 1'b0;
      est_wen <= 1'b0;
      est_ren <= 1'b0;
    end else begin
      state_men <= row_state_read || (row_state_write && write_slot);
      state_wen <= row_state_write && write_slot;
      state_ren <= row_state_read;
      est_men <= row_est_read || (row_est_write && write_slot);
      est_wen <= row_est_write && write_slot;
      est_ren <= row_est_read;
    end
  end

  always_ff @(posedge clk) begin
    state_addr <= {ctl_channel, 1'b0, row_state_write ? row_state_write_word : row_state_read_word};
    est_addr <= {ctl_channel, row_est_write ? row_est_write_word : row_est_read_word};
  end

  assign state_store = {row_state_write, row_state_write_word};
  assign est_store = {row_est_write, row_est_write_word};

  // The averager count clears when the sample is taken, so the write keeps
  // its own flag from the read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sample_taken <= 1'b0;
    end else if (ctl_valid && ctl_row == 7'd16) begin
      sample_taken <= hist_read_now;
    end
  end

  // History of the channel pair
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_men <= '0;
      hist_wen <= 1'b0;
      hist_ren <= 1'b0;
    end else begin
      for (int bank = 0; bank < CHANNELS / 2; bank++) begin
        hist_men[bank] <= channel[3:1] == 3'(bank) && (hist_read_now || hist_write_now || init_hist_write);
      end
      hist_wen <= hist_write_now || init_hist_write;
      hist_ren <= hist_read_now;
    end
  end

  always_ff @(posedge clk) begin
    hist_bank <= {1'b0, channel[3:1]};
    if (hist_read_now) begin
      hist_sample_addr <= {channel[0], hist_ptr};
    end
    if (init_hist_write) begin
      hist_addr <= {channel[0], slot_second, 6'(ctl_row - 7'd16)};
    end else if (hist_read_now) begin
      hist_addr <= {channel[0], hist_ptr};
    end else begin
      hist_addr <= hist_sample_addr;
    end
  end

  assign hist_store = hist_write_now || init_hist_write;
  assign hist_load = ctl_valid && ctl_row == 7'd19;

  // Loads into the register file, two cycles after the port register
  logic [4:0] gains_read_pipe [2];
  logic [3:0] state_read_pipe [2];
  logic [4:0] est_read_pipe   [2];
  logic [4:0] gains_read_now;
  logic [3:0] state_read_now;
  logic [4:0] est_read_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gains_read_now <= '0;
      state_read_now <= '0;
      est_read_now <= '0;
      gains_read_pipe[0] <= '0;
      gains_read_pipe[1] <= '0;
      state_read_pipe[0] <= '0;
      state_read_pipe[1] <= '0;
      est_read_pipe[0] <= '0;
      est_read_pipe[1] <= '0;
    end else begin
      gains_read_now <= {row_gains_read, row_gains_word};
      state_read_now <= {row_state_read, row_state_read_word};
      est_read_now <= {row_est_read, row_est_read_word};
      gains_read_pipe[0] <= gains_read_now;
      gains_read_pipe[1] <= gains_read_pipe[0];
      state_read_pipe[0] <= state_read_now;
      state_read_pipe[1] <= state_read_pipe[0];
      est_read_pipe[0] <= est_read_now;
      est_read_pipe[1] <= est_read_pipe[0];
    end
  end

  assign gains_load = gains_read_pipe[1];
  assign state_load = state_read_pipe[1];
  assign est_load = est_read_pipe[1];

  // ==========================================================================
  // u_gains arbiter
  // ==========================================================================

  logic       next_in_window;
  logic [7:0] next_window_cycle;
  logic       monitor_next;
  logic       apply_next;
  logic       datapath_next;
  logic       use_monitor_addr;
  logic [7:0] own_gains_addr;
  logic [2:0] read_return;

  always_comb begin
    next_in_window = in_window;
    next_window_cycle = window_cycle + 8'd1;
    if (in_window && window_cycle == 8'd255) begin
      next_in_window = 1'b0;
    end else if (!in_window) begin
      next_window_cycle = '0;
      next_in_window = slot_cycle == 7'd95 && channel == 4'(LAST_CHANNEL);
    end
  end

  // A staged pair is written in window cycles 250 and 251 or 251 and 252.
  // Its low word is granted only where the high word still fits in the
  // window, and the register file asks for the high word in the cycle after
  // the low one, ahead of any other access.
  assign datapath_next = row_gains_read;
  assign monitor_next = next_in_window && next_window_cycle[3:0] <= 4'd3;
  assign apply_next = next_in_window && (gains_req_addr[0] ? next_window_cycle inside {8'd251, 8'd252}
                                                             : next_window_cycle inside {8'd250, 8'd251});
  assign gains_grant = rst_n && gains_req && !row_gains_held && !monitor_next && (!gains_req_window || apply_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gains_men <= 1'b0;
      gains_wen <= 1'b0;
      gains_ren <= 1'b0;
      use_monitor_addr <= 1'b0;
      read_return <= '0;
    end else begin
      gains_men <= datapath_next || monitor_next || gains_grant;
      gains_wen <= gains_grant && gains_req_write;
      gains_ren <= datapath_next || monitor_next || (gains_grant && !gains_req_write);
      use_monitor_addr <= monitor_next;
      read_return <= {read_return[1:0], gains_grant && !gains_req_write};
    end
  end

  // The gains port's address and data are clocked only when they load. The
  // gates are written here because gains_grant reads the reset, which
  // passes the reset synchronizer's test bypass; synthesis infers no gate
  // for an enable that reads the ports through it (run 040).
  logic address_load;
  logic address_clk;
  logic data_clk;

  assign address_load = datapath_next || gains_grant;

  clock_gate u_address_gate (
    .clk     (clk),
    .enable  (address_load),
    .scan_en (scan_en),
    .gclk    (address_clk)
  );

  clock_gate u_data_gate (
    .clk     (clk),
    .enable  (gains_grant),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge address_clk) begin
    if (datapath_next) begin
      own_gains_addr <= {ctl_channel, row_gains_word};
    end else begin
      own_gains_addr <= gains_req_addr;
    end
  end

  always_ff @(posedge data_clk) begin
    gains_din <= gains_req_wdata;
    gains_bm <= gains_req_bm;
  end

  assign gains_addr = use_monitor_addr ? mon_gains_addr : own_gains_addr;
  assign gains_rvalid = read_return[2];

endmodule
