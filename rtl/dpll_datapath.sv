// ============================================================================
// dpll_datapath.sv - shared loop filter and estimator datapath
// ============================================================================

module dpll_datapath (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // Microinstruction of the next row
  input  logic [10:0] mul0_ctl,
  input  logic [10:0] mul1_ctl,
  input  logic [41:0] acc0_ctl,
  input  logic [41:0] acc1_ctl,
  input  logic [46:0] acc0_base_hot,
  input  logic [59:0] acc0_second_hot,
  input  logic [46:0] acc1_base_hot,
  input  logic [59:0] acc1_second_hot,
  input  logic [5:0]  norm_ctl,
  input  logic [4:0]  gains_load,
  input  logic [3:0]  state_load,
  input  logic [4:0]  est_load,
  input  logic        hist_load,
  input  logic [3:0]  state_store,
  input  logic [4:0]  est_store,
  input  logic        hist_store,
  input  logic        edge_load,
  input  logic [1:0]  block_check,
  input  logic [3:0]  fine_check,
  input  logic        step_advance,
  input  logic        alarm_eval,
  input  logic        avg_commit,
  input  logic        snap_commit,

  // Update of the slot
  input  logic        init_update,
  input  logic        track_update,
  input  logic        hold_update,
  input  logic        buildout_update,
  input  logic        hold_source,
  input  logic [47:0] snap_ts,
  input  logic [15:0] snap_cnt,
  input  logic [6:0]  status_bits,

  // Memories
  input  logic [31:0] gains_rdata,
  input  logic [63:0] state_rdata,
  input  logic [47:0] est_rdata,
  // History words hold 48-bit samples
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] hist_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [63:0] state_wdata,
  output logic [47:0] est_wdata,
  output logic [63:0] hist_wdata,

  // Results
  output logic        new_edge,
  output logic        sample_due,
  output logic [6:0]  hist_ptr,
  output logic        phase_alarm,
  output logic        gain_half,
  output logic [47:0] freq_word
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

  // Shifted second operands, whose codes from 46 up differ from the base
  // operands' codes
  localparam int SO_FREQ_WORD_RIGHT16 = 46;
  localparam int SO_COV22_LEFT1       = 47;
  localparam int SO_SN_RIGHT1         = 48;
  localparam int SO_AVG_ACC_SHIFTED   = 49;
  localparam int SO_ACC1_RAW_RIGHT32  = 50;
  localparam int SO_FINE22_TOP_LEFT1  = 51;
  localparam int SO_Q2_LOW12_LEFT36   = 52;
  localparam int SO_Q2_RIGHT12        = 53;
  localparam int SO_Q2_LOW12_LEFT12   = 54;
  localparam int SO_LOW11_RIGHT24     = 55;
  localparam int SO_LOW12_RIGHT24     = 56;
  localparam int SO_LOW22_RIGHT48     = 57;
  localparam int SO_ACC1_RAW_RIGHT48  = 58;
  localparam int SO_ACC1_RAW_RIGHT24  = 59;

  // Destinations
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
  localparam logic [1:0] NO_NONE  = 2'd0;
  localparam logic [1:0] NO_COUNT = 2'd1;
  localparam logic [1:0] NO_SHIFT = 2'd2;

  // Sources and destinations other than these are S and Sn
  localparam logic [1:0] NS_COV11_WIDE = 2'd2;
  localparam logic [1:0] NS_COV12_WIDE = 2'd3;

  localparam logic [1:0] ND_N1 = 2'd2;
  localparam logic [1:0] ND_N2 = 2'd3;

  localparam logic [57:0] SEED_VALUE  = 58'd6111432;
  localparam logic [57:0] TWO45_VALUE = 58'd1 << 45;
  localparam logic [23:0] THIRD_VALUE = 24'd5592405;
  localparam logic [47:0] INIT_COV    = 48'd1 << 40;
  localparam logic [15:0] INIT_STEP   = 16'hFF80;

  // ==========================================================================
  // Register file
  // ==========================================================================

  // Gains
  logic [23:0] kp;
  logic [23:0] ki;
  logic [47:0] pn;
  logic [47:0] fw_limit;
  logic [47:0] i_limit;
  logic [57:0] fw_limit_negated;
  logic [57:0] i_limit_negated;
  logic [23:0] coef_a;
  logic [23:0] coef_a2;
  logic [31:0] q0;
  logic [31:0] q1;
  logic [31:0] q2;
  logic [31:0] r_noise;
  logic [31:0] phase_limit;
  logic [2:0]  avg_log;

  // Channel state
  logic [47:0] edge_time;
  logic [31:0] edge_fine;
  logic [15:0] last_cnt;
  logic [47:0] integ;
  logic [54:0] avg_acc;
  logic [7:0]  avg_cnt;
  logic [54:0] hist_sum;

  // Estimator
  logic [47:0] est_p;
  logic [47:0] est_f;
  logic [47:0] est_d;
  logic [47:0] cov00;
  logic [47:0] cov01;
  logic [47:0] cov02;
  logic [47:0] cov11;
  logic [47:0] cov12;
  logic [47:0] cov22;
  logic [31:0] fine;
  logic [15:0] step_count;
  logic        step_due;
  logic [47:0] cov_fine;
  logic [47:0] fine22;
  logic [23:0] fine_d;

  // Fine sums and the step's covariance words, held between their rows.
  // P22 + (Q2 >>> 12) can pass 2^47 - 1, so X22 is held with the
  // accumulator's own width, and X11 with it.
  logic [31:0] low11;
  logic [31:0] low12;
  logic [57:0] low22;
  logic [57:0] hold11;
  logic [57:0] hold22;

  // Intermediate values
  logic [15:0] edge_diff;
  logic [23:0] fw16;
  logic [47:0] period;
  logic [31:0] period_fine;
  logic [23:0] phase_err;
  logic [57:0] norm_value;
  logic [5:0]  norm_shift;
  logic [23:0] sn;
  logic [23:0] recip;
  logic [23:0] newton_u;
  logic [23:0] n1;
  logic [23:0] n2;
  logic [22:0] n2_low;
  logic [23:0] k1;
  // K2 enters the multipliers as K2[47:24] and K2[23:1]
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] k2;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        block_held;
  logic [23:0] hold_term;
  logic [47:0] old_sample;

  // Two values share each of these registers, since their uses never
  // overlap in a slot: D = f - FW until its products issue, then the
  // innovation v. The first rows park parts of P00', P01' and P12' in
  // new_sample, period and norm_value, which take their own values later in
  // the slot. period also holds x^2 and x^2 (1 - x) for the period's
  // products, below 2^23 and read as its low half.
  logic [47:1] split_operand;
  logic [47:0] new_sample;

  // ==========================================================================
  // Operand helpers
  // ==========================================================================

  function automatic logic [57:0] ext48(input logic [47:0] value);
    ext48 = {{10{value[47]}}, value};
  endfunction

  function automatic logic [57:0] ext55(input logic [54:0] value);
    ext55 = {{3{value[54]}}, value};
  endfunction

  function automatic logic [57:0] ext24(input logic [23:0] value);
    ext24 = {{34{value[23]}}, value};
  endfunction

  function automatic logic [57:0] zext32(input logic [31:0] value);
    zext32 = {26'd0, value};
  endfunction

  function automatic logic [23:0] mult_a(input logic [4:0] sel);
    case (sel)
      MA_PN_HIGH:   mult_a = pn[46:23];
      MA_PN_LOW:    mult_a = {1'b0, pn[22:0]};
      MA_EDGE_DIFF: mult_a = {8'd0, edge_diff};
      MA_KI:        mult_a = ki;
      MA_KP:        mult_a = kp;
      MA_COEF_A:    mult_a = coef_a;
      MA_COEF_A2:   mult_a = coef_a2;
      MA_SN:        mult_a = sn;
      MA_RECIP:     mult_a = recip;
      MA_N1:        mult_a = n1;
      MA_N2:        mult_a = n2;
      MA_K1:        mult_a = k1;
      MA_K2_HIGH:   mult_a = k2[47:24];
      MA_K2_LOW:    mult_a = {1'b0, k2[23:1]};
      MA_N2_LOW:    mult_a = {1'b0, n2_low};
      MA_HOLD_TERM: mult_a = hold_term;
      MA_THIRD:     mult_a = THIRD_VALUE;
      MA_FW16:      mult_a = fw16;
      default:      mult_a = '0;
    endcase
  endfunction

  // A 48-bit operand X enters as its signed high half X[47:24] and its low
  // half X[23:1], and X[0] is dropped. The two products are aligned and
  // summed in one accumulation, where a high half alone left a covariance
  // near R with terms of 0 or -1. A covariance word with its fine word adds
  // a third part, X[0] over the fine word's top 22 bits.
  function automatic logic [23:0] mult_b(input logic [4:0] sel);
    case (sel)
      MB_FW16:        mult_b = fw16;
      MB_PERIOD_HIGH: mult_b = period[46:23];
      MB_PERIOD_LOW:  mult_b = {1'b0, period[22:0]};
      MB_PHASE_ERR:   mult_b = phase_err;
      MB_HOLD_TERM:   mult_b = hold_term;
      MB_COV01_HIGH:  mult_b = cov01[47:24];
      MB_COV11_HIGH:  mult_b = cov11[47:24];
      MB_COV12_HIGH:  mult_b = cov12[47:24];
      MB_RECIP:       mult_b = recip;
      MB_NEWTON_U:    mult_b = newton_u;
      MB_SPLIT_HIGH:  mult_b = split_operand[47:24];
      MB_SPLIT_LOW:   mult_b = {1'b0, split_operand[23:1]};
      MB_COV01_LOW:   mult_b = {1'b0, cov01[23:1]};
      MB_COV12_LOW:   mult_b = {1'b0, cov12[23:1]};
      MB_NOISE_HIGH:  mult_b = {15'd0, r_noise[31:23]};
      MB_NOISE_LOW:   mult_b = {1'b0, r_noise[22:0]};
      MB_COV11_LOW:   mult_b = {1'b0, cov11[23:1]};
      MB_Q2_HIGH:     mult_b = {16'd0, q2[31:24]};
      MB_Q2_LOW:      mult_b = {1'b0, q2[23:1]};
      MB_COEF_A:      mult_b = coef_a;
      MB_COV11_FINE:  mult_b = {1'b0, cov11[0], cov_fine[23:2]};
      MB_COV12_FINE:  mult_b = {1'b0, cov12[0], cov_fine[47:26]};
      MB_PERIOD_FINE_HIGH: mult_b = {1'b0, period_fine[31:9]};
      MB_PERIOD_FINE_LOW:  mult_b = {15'd0, period_fine[8:0]};
      default:        mult_b = '0;
    endcase
  endfunction

  logic [57:0] acc0_raw;
  logic [57:0] acc1_raw;
  logic [57:0] hist_average;

  assign hist_average = $signed(ext55(hist_sum)) >>> 7;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0] phase_magnitude;
  /* verilator lint_on UNUSEDSIGNAL */

  assign phase_magnitude = est_p[47] ? (~est_p + 48'd1) : est_p;

  logic [57:0] cov02_right16;

  assign cov02_right16 = $signed(ext48(cov02)) >>> 16;

  function automatic logic [57:0] acc_operand(input logic [46:0] hot);
    acc_operand = ({58{hot[OP_ACC0_RAW]}}        & acc0_raw)
                | ({58{hot[OP_ACC1_RAW]}}        & acc1_raw)
                | ({58{hot[OP_PN]}}              & ext48(pn))
                | ({58{hot[OP_EDGE_TIME]}}       & ext48(edge_time))
                | ({58{hot[OP_INTEG]}}           & ext48(integ))
                | ({58{hot[OP_FREQ_WORD]}}       & ext48(freq_word))
                | ({58{hot[OP_SNAP_TS]}}         & ext48(snap_ts))
                | ({58{hot[OP_EST_P]}}           & ext48(est_p))
                | ({58{hot[OP_EST_F]}}           & ext48(est_f))
                | ({58{hot[OP_EST_D]}}           & ext48(est_d))
                | ({58{hot[OP_COV00]}}           & ext48(cov00))
                | ({58{hot[OP_COV01]}}           & ext48(cov01))
                | ({58{hot[OP_COV02]}}           & ext48(cov02))
                | ({58{hot[OP_COV11]}}           & ext48(cov11))
                | ({58{hot[OP_COV12]}}           & ext48(cov12))
                | ({58{hot[OP_COV22]}}           & ext48(cov22))
                | ({58{hot[OP_Q0]}}              & zext32(q0))
                | ({58{hot[OP_Q1]}}              & zext32(q1))
                | ({58{hot[OP_Q2]}}              & zext32(q2))
                | ({58{hot[OP_R_NOISE]}}         & zext32(r_noise))
                | ({58{hot[OP_AVG_ACC]}}         & ext55(avg_acc))
                | ({58{hot[OP_HIST_SUM]}}        & ext55(hist_sum))
                | ({58{hot[OP_OLD_SAMPLE]}}      & ext48(old_sample))
                | ({58{hot[OP_NEW_SAMPLE]}}      & ext48(new_sample))
                | ({58{hot[OP_SN]}}              & {34'd0, sn})
                | ({58{hot[OP_HOLD_SOURCE]}}     & (hold_source ? ext48(est_f) : hist_average))
                | ({58{hot[OP_SEED]}}            & SEED_VALUE)
                | ({58{hot[OP_TWO45]}}           & TWO45_VALUE)
                | ({58{hot[OP_PHASE_LIMIT]}}     & zext32(phase_limit))
                | ({58{hot[OP_PHASE_MAG]}}       & {26'd0, phase_magnitude[47:16]})
                | ({58{hot[OP_FINE]}}            & zext32(fine))
                | ({58{hot[OP_PERIOD]}}          & ext48(period))
                | ({58{hot[OP_NORM_VALUE]}}      & norm_value)
                | ({58{hot[OP_COV02_RIGHT16]}}   & cov02_right16)
                | ({58{hot[OP_FREQ_WORD_LEFT8]}} & {{2{freq_word[47]}}, freq_word, 8'd0})
                | ({58{hot[OP_EST_F_RIGHT24]}}   & {{2{est_f[47]}}, est_f, fine[31:24]})
                | ({58{hot[OP_FINE11]}}          & {34'd0, cov_fine[23:0]})
                | ({58{hot[OP_FINE12]}}          & {34'd0, cov_fine[47:24]})
                | ({58{hot[OP_FINE22]}}          & {10'd0, fine22})
                | ({58{hot[OP_FINE22_TOP]}}      & {34'd0, fine22[47:24]})
                | ({58{hot[OP_LOW11]}}           & {{26{low11[31]}}, low11})
                | ({58{hot[OP_LOW12]}}           & {{26{low12[31]}}, low12})
                | ({58{hot[OP_HOLD11]}}          & hold11)
                | ({58{hot[OP_HOLD22]}}          & hold22)
                | ({58{hot[OP_FINE_D]}}          & {34'd0, fine_d})
                | ({58{hot[OP_EDGE_FINE]}}       & zext32(edge_fine));
  endfunction

  // Shifted second operands are selected like any other operand, so no
  // shifter follows the select in the cycle that uses it.
  logic [57:0] freq_word_right16;
  logic [57:0] acc1_raw_right32;
  logic [57:0] avg_acc_shifted;

  assign freq_word_right16 = $signed(ext48(freq_word)) >>> 16;
  assign acc1_raw_right32 = $signed(acc1_raw) >>> 32;
  assign avg_acc_shifted = $signed(ext55(avg_acc)) >>> avg_log;

  function automatic logic [57:0] second_operand(input logic [59:0] hot);
    second_operand = acc_operand({1'b0, hot[45:0]})
                   | ({58{hot[SO_FREQ_WORD_RIGHT16]}} & freq_word_right16)
                   | ({58{hot[SO_COV22_LEFT1]}}       & (ext48(cov22) << 1))
                   | ({58{hot[SO_SN_RIGHT1]}}         & {35'd0, sn[23:1]})
                   | ({58{hot[SO_AVG_ACC_SHIFTED]}}   & avg_acc_shifted)
                   | ({58{hot[SO_ACC1_RAW_RIGHT32]}}  & acc1_raw_right32)
                   | ({58{hot[SO_FINE22_TOP_LEFT1]}}  & {33'd0, fine22[47:24], 1'b0})
                   | ({58{hot[SO_Q2_LOW12_LEFT36]}}   & {10'd0, q2[11:0], 36'd0})
                   | ({58{hot[SO_Q2_RIGHT12]}}        & {38'd0, q2[31:12]})
                   | ({58{hot[SO_Q2_LOW12_LEFT12]}}   & {34'd0, q2[11:0], 12'd0})
                   | ({58{hot[SO_LOW11_RIGHT24]}}     & {{50{low11[31]}}, low11[31:24]})
                   | ({58{hot[SO_LOW12_RIGHT24]}}     & {{50{low12[31]}}, low12[31:24]})
                   | ({58{hot[SO_LOW22_RIGHT48]}}     & {{48{low22[57]}}, low22[57:48]})
                   | ({58{hot[SO_ACC1_RAW_RIGHT48]}}  & {{48{acc1_raw[57]}}, acc1_raw[57:48]})
                   | ({58{hot[SO_ACC1_RAW_RIGHT24]}}  & {{24{acc1_raw[57]}}, acc1_raw[57:24]});
  endfunction

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  logic [23:0] mul0_a;
  logic [23:0] mul0_b;
  logic [23:0] mul1_a;
  logic [23:0] mul1_b;
  logic [47:0] mul0_product;
  logic [47:0] mul1_product;

  // T stage operand registers
  always_ff @(posedge clk) begin
    if (mul0_ctl[0]) begin
      mul0_a <= mult_a(mul0_ctl[5:1]);
      mul0_b <= mult_b(mul0_ctl[10:6]);
    end
    if (mul1_ctl[0]) begin
      mul1_a <= mult_a(mul1_ctl[5:1]);
      mul1_b <= mult_b(mul1_ctl[10:6]);
    end
  end

  dpll_mult24 u_mult0 (
    .clk     (clk),
    .a       (mul0_a),
    .b       (mul0_b),
    .product (mul0_product)
  );

  dpll_mult24 u_mult1 (
    .clk     (clk),
    .a       (mul1_a),
    .b       (mul1_b),
    .product (mul1_product)
  );

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  logic [57:0] acc0_result;
  logic [57:0] acc1_result;
  logic        acc0_valid;
  logic        acc1_valid;
  logic [5:0]  acc0_dest;
  logic [5:0]  acc1_dest;
  logic [2:0]  acc0_gate;
  logic [2:0]  acc1_gate;

  dpll_accumulator u_acc0 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ctl                 (acc0_ctl),
    .base_in             (acc_operand(acc0_base_hot)),
    .second_in           (second_operand(acc0_second_hot)),
    .limit_ilim          (i_limit),
    .limit_fwlim         (fw_limit),
    .limit_ilim_negated  (i_limit_negated),
    .limit_fwlim_negated (fw_limit_negated),
    .term0_in            (mul0_product),
    .term1_in            (mul1_product),
    .valid               (acc0_valid),
    .dest                (acc0_dest),
    .gate                (acc0_gate),
    .result              (acc0_result),
    .raw                 (acc0_raw)
  );

  dpll_accumulator u_acc1 (
    .clk                 (clk),
    .rst_n               (rst_n),
    .ctl                 (acc1_ctl),
    .base_in             (acc_operand(acc1_base_hot)),
    .second_in           (second_operand(acc1_second_hot)),
    .limit_ilim          (i_limit),
    .limit_fwlim         (fw_limit),
    .limit_ilim_negated  (i_limit_negated),
    .limit_fwlim_negated (fw_limit_negated),
    .term0_in            (mul0_product),
    .term1_in            (mul1_product),
    .valid               (acc1_valid),
    .dest                (acc1_dest),
    .gate                (acc1_gate),
    .result              (acc1_result),
    .raw                 (acc1_raw)
  );

  logic gate0_open;
  logic gate1_open;

  function automatic logic gate_open(input logic [2:0] gate);
    case (gate)
      GT_ALWAYS: gate_open = 1'b1;
      GT_TRACK:  gate_open = track_update;
      GT_HOLD:   gate_open = hold_update;
      GT_SAMPLE: gate_open = track_update & sample_due;
      GT_STEP:   gate_open = step_due & !block_held;
      default:   gate_open = 1'b1;
    endcase
  endfunction

  assign gate0_open = acc0_valid & gate_open(acc0_gate);
  assign gate1_open = acc1_valid & gate_open(acc1_gate);

  logic [63:0] write0;
  logic [63:0] write1;

  always_comb begin
    write0 = '0;
    write1 = '0;
    write0[acc0_dest] = gate0_open;
    write1[acc1_dest] = gate1_open;
  end

  function automatic logic [57:0] acc_pick(input logic [5:0] dest_code, input logic [57:0] value0, input logic [57:0] value1);
    acc_pick = (acc0_dest == dest_code) ? value0 : value1;
  endfunction

  // ==========================================================================
  // Normalisation
  // ==========================================================================

  // P11 and P12 enter with their fine words as 72-bit values, and S sits in
  // the top 48 bits, so the shifted value's bits 71:48 are Sn, N1 or N2H.
  logic [71:0] norm_source;
  logic [71:0] norm_in;
  logic [6:0]  sign_run;
  logic [1:0]  norm_op;
  logic [1:0]  norm_dest;
  logic [47:0] norm_positive;
  logic [5:0]  norm_count;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [71:0] norm_shifted;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [23:0] norm_high;
  logic [22:0] norm_low;

  function automatic logic [6:0] leading_zeros(input logic [70:0] value);
    leading_zeros = 7'd71;
    for (int i = 0; i < 71; i++) begin
      if (value[i]) begin
        leading_zeros = 7'(70 - i);
      end
    end
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      norm_op <= NO_NONE;
    end else begin
      norm_op <= norm_ctl[1:0];
    end
  end

  always_comb begin
    case (norm_ctl[3:2])
      NS_COV11_WIDE: norm_source = {cov11, cov_fine[23:0]};
      NS_COV12_WIDE: norm_source = {{2{cov12[47]}}, cov12, cov_fine[47:26]};
      default:       norm_source = {norm_value[47:0], 24'd0};
    endcase
  end

  // The sign run of the wide source is counted as it is loaded, so that the
  // shift stage keeps only the shifter and a compare.
  always_ff @(posedge clk) begin
    norm_dest <= norm_ctl[5:4];
    norm_in <= norm_source;
    sign_run <= leading_zeros(norm_source[70:0] ^ {71{norm_source[71]}});
  end

  // S below 1 counts as 1, so the shift is 0 to 46
  assign norm_positive = (norm_in[71] || norm_in[71:24] == '0) ? 48'd1 : norm_in[71:24];
  assign norm_count = 6'(leading_zeros({norm_positive[46:0], 24'd0}));

  // Left shift saturates when it would drop a bit that differs from the sign
  assign norm_shifted = norm_in << norm_shift;

  always_comb begin
    if (7'(norm_shift) > sign_run) begin
      norm_high = norm_in[71] ? 24'h800000 : 24'h7FFFFF;
      norm_low = norm_in[71] ? 23'd0 : '1;
    end else begin
      norm_high = norm_shifted[71:48];
      norm_low = norm_shifted[47:25];
    end
  end

  // ==========================================================================
  // Running sum checks
  // ==========================================================================

  // A sum more than 48 bits wide is tested from its running sum one row
  // later, so that the enables that depend on it come from a register rather
  // than from the accumulate stage.
  logic acc0_above;
  logic acc0_below;
  logic acc0_negative;
  logic acc1_above;
  logic acc1_outside;
  logic fine_check_open;
  logic step_moves;

  assign acc0_above = !acc0_raw[57] && acc0_raw[56:47] != '0;
  assign acc0_below = acc0_raw[57] && acc0_raw[56:47] != '1;
  assign acc0_negative = acc0_raw[57];
  assign acc1_above = !acc1_raw[57] && acc1_raw[56:47] != '0;
  assign acc1_outside = acc1_above || (acc1_raw[57] && (acc1_raw[56:47] != '1 || acc1_raw[46:0] == '0));
  assign fine_check_open = fine_check == FC_ALWAYS || (fine_check == FC_TRACK && track_update);
  assign step_moves = step_due && !block_held;

  // ==========================================================================
  // Register file writes
  // ==========================================================================

  logic [2:0] store_word;
  logic [15:0] cnt_next;
  logic avg_restart;

  // An interval that already holds 2^AVG_LOG words or more (AVG_LOG lowered
  // while it ran) is dropped with this update's word, and no sample is written.
  assign sample_due = ({1'b0, avg_cnt} + 9'd1) == (9'd1 << avg_log);
  assign avg_restart = {1'b0, avg_cnt} >= (9'd1 << avg_log);
  assign new_edge = edge_diff != '0;
  assign cnt_next = snap_cnt;
  assign store_word = state_store[2:0];

  // Gains
  always_ff @(posedge clk) begin
    if (gains_load[4]) begin
      case (gains_load[3:0])
        4'd0:    kp <= gains_rdata[23:0];
        4'd1:    ki <= gains_rdata[23:0];
        4'd2:    pn[31:0] <= gains_rdata;
        4'd3:    pn[47:32] <= gains_rdata[15:0];
        4'd4:    fw_limit[31:0] <= gains_rdata;
        4'd5:    fw_limit[47:32] <= gains_rdata[15:0];
        4'd6:    i_limit[31:0] <= gains_rdata;
        4'd7:    i_limit[47:32] <= gains_rdata[15:0];
        4'd8:    coef_a <= gains_rdata[23:0];
        4'd10:   q0 <= gains_rdata;
        4'd11:   q1 <= gains_rdata;
        4'd12:   q2 <= gains_rdata;
        4'd13:   r_noise <= gains_rdata;
        4'd14:   phase_limit <= gains_rdata;
        default: avg_log <= gains_rdata[2:0];
      endcase
    end
  end

  // Negated limits
  // They follow each load of either half, so that the clamp takes its lower
  // bound from a register rather than negating a limit in the accumulate stage.
  always_ff @(posedge clk) begin
    if (gains_load[4]) begin
      case (gains_load[3:0])
        4'd4:    fw_limit_negated <= 58'd0 - {10'd0, fw_limit[47:32], gains_rdata};
        4'd5:    fw_limit_negated <= 58'd0 - {10'd0, gains_rdata[15:0], fw_limit[31:0]};
        4'd6:    i_limit_negated <= 58'd0 - {10'd0, i_limit[47:32], gains_rdata};
        4'd7:    i_limit_negated <= 58'd0 - {10'd0, gains_rdata[15:0], i_limit[31:0]};
        default: ;
      endcase
    end
  end

  // Edge count difference, held for the slot and clocked only when it
  // loads and while in reset. The gate is written here because its enable
  // reads the reset, which passes the reset synchronizer's test bypass;
  // synthesis infers no gate for an enable that reads the ports through it
  // (run 040).
  logic edge_diff_load;
  logic edge_diff_clk;

  assign edge_diff_load = !rst_n || edge_load;

  clock_gate u_edge_diff_gate (
    .clk     (clk),
    .enable  (edge_diff_load),
    .scan_en (scan_en),
    .gclk    (edge_diff_clk)
  );

  always_ff @(posedge edge_diff_clk) begin
    if (!rst_n) begin
      edge_diff <= '0;
    end else begin
      edge_diff <= snap_cnt - last_cnt;
    end
  end

  // Channel state
  always_ff @(posedge clk) begin
    if (state_load[3] && state_load[2:0] == 3'd0) begin
      edge_time <= state_rdata[47:0];
      last_cnt <= state_rdata[63:48];
    end else begin
      if (write0[DS_EDGE_TIME] || write1[DS_EDGE_TIME]) begin
        edge_time <= 48'(acc_pick(DS_EDGE_TIME, acc0_result, acc1_result));
      end else if (snap_commit && buildout_update) begin
        edge_time <= snap_ts;
      end
      if (snap_commit && (buildout_update || track_update)) begin
        last_cnt <= cnt_next;
      end
    end

    if (state_load[3] && state_load[2:0] == 3'd5) begin
      edge_fine <= state_rdata[31:0];
    end else if (write0[DS_EDGE_FINE] || write1[DS_EDGE_FINE]) begin
      edge_fine <= 32'(acc_pick(DS_EDGE_FINE, acc0_result, acc1_result));
    end else if (snap_commit && buildout_update) begin
      edge_fine <= '0;
    end

    if (state_load[3] && state_load[2:0] == 3'd1) begin
      integ <= state_rdata[47:0];
    end else if (write0[DS_INTEG] || write1[DS_INTEG]) begin
      integ <= 48'(acc_pick(DS_INTEG, acc0_result, acc1_result));
    end else if (write0[DS_HOLD_WORD] || write1[DS_HOLD_WORD]) begin
      integ <= 48'(acc_pick(DS_HOLD_WORD, acc0_result, acc1_result));
    end

    if (state_load[3] && state_load[2:0] == 3'd2) begin
      freq_word <= state_rdata[47:0];
    end else if (write0[DS_FREQ_WORD] || write1[DS_FREQ_WORD]) begin
      freq_word <= 48'(acc_pick(DS_FREQ_WORD, acc0_result, acc1_result));
    end else if (write0[DS_HOLD_WORD] || write1[DS_HOLD_WORD]) begin
      freq_word <= 48'(acc_pick(DS_HOLD_WORD, acc0_result, acc1_result));
    end

    if (state_load[3] && state_load[2:0] == 3'd3) begin
      avg_acc <= state_rdata[54:0];
      avg_cnt <= state_rdata[62:55];
    end else if (avg_commit && track_update) begin
      avg_cnt <= (sample_due || avg_restart) ? 8'd0 : avg_cnt + 8'd1;
      if (sample_due || avg_restart) begin
        avg_acc <= '0;
      end
    end else if (write0[DS_AVG_ACC] || write1[DS_AVG_ACC]) begin
      avg_acc <= 55'(acc_pick(DS_AVG_ACC, acc0_result, acc1_result));
    end

    if (state_load[3] && state_load[2:0] == 3'd4) begin
      hist_sum <= state_rdata[54:0];
      hist_ptr <= state_rdata[61:55];
    end else if (avg_commit && track_update && sample_due) begin
      hist_ptr <= hist_ptr + 7'd1;
    end else if (write0[DS_HIST_SUM] || write1[DS_HIST_SUM]) begin
      hist_sum <= 55'(acc_pick(DS_HIST_SUM, acc0_result, acc1_result));
    end
  end

  // Estimator
  always_ff @(posedge clk) begin
    if (est_load[4] && est_load[3:0] == 4'd0) begin
      est_p <= est_rdata;
    end else if (write0[DS_EST_P] || write1[DS_EST_P]) begin
      est_p <= 48'(acc_pick(DS_EST_P, acc0_result, acc1_result));
    end

    if (est_load[4] && est_load[3:0] == 4'd1) begin
      est_f <= est_rdata;
    end else if (write0[DS_EST_F] || write1[DS_EST_F]) begin
      est_f <= 48'(acc_pick(DS_EST_F, acc0_result, acc1_result));
    end

    if (est_load[4] && est_load[3:0] == 4'd2) begin
      est_d <= est_rdata;
    end else if (write0[DS_EST_D] || write1[DS_EST_D]) begin
      est_d <= 48'(acc_pick(DS_EST_D, acc0_result, acc1_result));
    end

    if (est_load[4] && est_load[3:0] == 4'd3) begin
      cov00 <= est_rdata;
    end else if (write0[DS_COV00] || write1[DS_COV00]) begin
      cov00 <= 48'(acc_pick(DS_COV00, acc0_result, acc1_result));
    end

    if (est_load[4] && est_load[3:0] == 4'd4) begin
      cov01 <= est_rdata;
    end else if (write0[DS_COV01] || write1[DS_COV01]) begin
      cov01 <= 48'(acc_pick(DS_COV01, acc0_result, acc1_result));
    end

    if (est_load[4] && est_load[3:0] == 4'd5) begin
      cov02 <= est_rdata;
    end else if (write0[DS_COV02] || write1[DS_COV02]) begin
      cov02 <= 48'(acc_pick(DS_COV02, acc0_result, acc1_result));
    end

    if (est_load[4] && est_load[3:0] == 4'd6) begin
      cov11 <= est_rdata;
    end else if (write0[DS_COV11] || write1[DS_COV11]) begin
      cov11 <= 48'(acc_pick(DS_COV11, acc0_result, acc1_result));
    end

    if (est_load[4] && est_load[3:0] == 4'd7) begin
      cov12 <= est_rdata;
    end else if (write0[DS_COV12] || write1[DS_COV12]) begin
      cov12 <= 48'(acc_pick(DS_COV12, acc0_result, acc1_result));
    end

    if (est_load[4] && est_load[3:0] == 4'd8) begin
      cov22 <= est_rdata;
    end else if (write0[DS_COV22] || write1[DS_COV22]) begin
      cov22 <= 48'(acc_pick(DS_COV22, acc0_result, acc1_result));
    end

    // The fine word saturates with f, to all ones above and to 0 below
    if (est_load[4] && est_load[3:0] == 4'd9) begin
      fine <= est_rdata[31:0];
    end else if (write0[DS_FINE] || write1[DS_FINE]) begin
      fine <= 32'(acc_pick(DS_FINE, acc0_result, acc1_result));
    end else if (fine_check_open && acc0_above) begin
      fine <= '1;
    end else if (fine_check_open && acc0_below) begin
      fine <= '0;
    end

    // INIT sets bit 15 of the step count, which holds the count until the
    // channel's first tracking update.
    if (est_load[4] && est_load[3:0] == 4'd10) begin
      step_count <= est_rdata[15:0];
    end else if (step_advance && (!step_count[15] || track_update)) begin
      step_count <= {1'b0, step_count[14:0] + 15'd1};
      step_due <= !step_count[15] && &step_count[14:0];
    end else if (step_advance) begin
      step_due <= 1'b0;
    end
  end

  // Fine words of the covariance and of d
  // A step writes P11's and P12's fine words in row 25 and P22's in row 26,
  // a tracking update each fine word in the row after its word. A word that
  // saturates sets its fine word to all ones above and to 0 below, where
  // below is under 0 for P11 and P22.
  always_ff @(posedge clk) begin
    if (est_load[4] && est_load[3:0] == 4'd11) begin
      cov_fine <= est_rdata;
    end else if (fine_check == FC_STEP_COV && step_moves) begin
      cov_fine[47:24] <= low12[23:0];
      cov_fine[23:0] <= hold11[57] ? 24'd0 : low11[23:0];
    end else if (fine_check == FC_NEW_11 && track_update) begin
      if (acc0_above) begin
        cov_fine[23:0] <= '1;
      end else if (acc0_negative) begin
        cov_fine[23:0] <= '0;
      end else begin
        cov_fine[23:0] <= low11[23:0];
      end
    end else if (fine_check == FC_NEW_12 && track_update) begin
      if (acc0_above) begin
        cov_fine[47:24] <= '1;
      end else if (acc0_below) begin
        cov_fine[47:24] <= '0;
      end else begin
        cov_fine[47:24] <= low12[23:0];
      end
    end

    if (est_load[4] && est_load[3:0] == 4'd12) begin
      fine22 <= est_rdata;
    end else if (fine_check == FC_STEP_22 && step_moves) begin
      fine22 <= hold22[57] ? 48'd0 : low22[47:0];
    end else if (fine_check == FC_NEW_22 && track_update) begin
      if (acc0_above) begin
        fine22 <= '1;
      end else if (acc0_negative) begin
        fine22 <= '0;
      end else begin
        fine22 <= low22[47:0];
      end
    end

    if (est_load[4] && est_load[3:0] == 4'd10) begin
      fine_d <= est_rdata[47:24];
    end else if (fine_check == FC_NEW_D && track_update) begin
      if (acc0_above) begin
        fine_d <= '1;
      end else if (acc0_below) begin
        fine_d <= '0;
      end else begin
        fine_d <= low12[23:0];
      end
    end
  end

  // Sums held between rows
  always_ff @(posedge clk) begin
    if (write0[DS_LOW11] || write1[DS_LOW11]) begin
      low11 <= 32'(acc_pick(DS_LOW11, acc0_result, acc1_result));
    end
    if (write0[DS_LOW12] || write1[DS_LOW12]) begin
      low12 <= 32'(acc_pick(DS_LOW12, acc0_result, acc1_result));
    end
    if (write0[DS_LOW22] || write1[DS_LOW22]) begin
      low22 <= acc_pick(DS_LOW22, acc0_result, acc1_result);
    end
    if (write0[DS_HOLD11] || write1[DS_HOLD11]) begin
      hold11 <= acc_pick(DS_HOLD11, acc0_result, acc1_result);
    end
    if (write0[DS_HOLD22] || write1[DS_HOLD22]) begin
      hold22 <= acc_pick(DS_HOLD22, acc0_result, acc1_result);
    end
    if (write0[DS_COEF_A2] || write1[DS_COEF_A2]) begin
      coef_a2 <= 24'(acc_pick(DS_COEF_A2, acc0_result, acc1_result));
    end
  end

  // History sample
  always_ff @(posedge clk) begin
    if (hist_load) begin
      old_sample <= hist_rdata[47:0];
    end
    if (write0[DS_NEW_SAMPLE] || write1[DS_NEW_SAMPLE]) begin
      new_sample <= 48'(acc_pick(DS_NEW_SAMPLE, acc0_result, acc1_result));
    end
  end

  // Loop filter and reciprocal intermediates
  always_ff @(posedge clk) begin
    if (write0[DS_FW16] || write1[DS_FW16]) begin
      fw16 <= 24'(acc_pick(DS_FW16, acc0_result, acc1_result));
    end
    if (write0[DS_PERIOD] || write1[DS_PERIOD]) begin
      period <= 48'(acc_pick(DS_PERIOD, acc0_result, acc1_result));
    end
    if (write0[DS_PERIOD_FINE] || write1[DS_PERIOD_FINE]) begin
      period_fine <= 32'(acc_pick(DS_PERIOD_FINE, acc0_result, acc1_result));
    end
    if (write0[DS_PHASE_ERR] || write1[DS_PHASE_ERR]) begin
      phase_err <= 24'(acc_pick(DS_PHASE_ERR, acc0_result, acc1_result));
    end
    if (write0[DS_HOLD_TERM] || write1[DS_HOLD_TERM]) begin
      hold_term <= 24'(acc_pick(DS_HOLD_TERM, acc0_result, acc1_result));
    end
    if (write0[DS_RECIP] || write1[DS_RECIP]) begin
      recip <= 24'(acc_pick(DS_RECIP, acc0_result, acc1_result));
    end
    if (write0[DS_NEWTON_U] || write1[DS_NEWTON_U]) begin
      newton_u <= 24'(acc_pick(DS_NEWTON_U, acc0_result, acc1_result));
    end
    if (write0[DS_K1] || write1[DS_K1]) begin
      k1 <= 24'(acc_pick(DS_K1, acc0_result, acc1_result));
    end
    if (write0[DS_K2] || write1[DS_K2]) begin
      k2 <= 48'(acc_pick(DS_K2, acc0_result, acc1_result));
    end
    if (write0[DS_SPLIT] || write1[DS_SPLIT]) begin
      split_operand <= 47'(acc_pick(DS_SPLIT, acc0_result, acc1_result) >> 1);
    end
  end

  // Normalisation results
  always_ff @(posedge clk) begin
    if (norm_op == NO_COUNT) begin
      norm_value <= {10'd0, norm_positive};
      norm_shift <= norm_count;
    end else if (write0[DS_NORM_VALUE] || write1[DS_NORM_VALUE]) begin
      norm_value <= acc_pick(DS_NORM_VALUE, acc0_result, acc1_result);
    end
    if (norm_op == NO_SHIFT) begin
      case (norm_dest)
        ND_N1: begin
          n1 <= norm_high;
        end
        ND_N2: begin
          n2 <= norm_high;
          n2_low <= norm_low;
        end
        default: begin
          sn <= norm_high;
        end
      endcase
    end
  end

  // Hold of the (f, d) block
  // X11 is checked first, from acc0, then |X12| and X22 from acc1.
  always_ff @(posedge clk) begin
    case (block_check)
      BC_ACC0_ABOVE:   block_held <= acc0_above;
      BC_ACC1_OUTSIDE: block_held <= block_held || acc1_outside;
      BC_ACC1_ABOVE:   block_held <= block_held || acc1_above;
      default:         ;
    endcase
  end

  // K1 of at least one half
  assign gain_half = k1[23] || k1[22];

  // Phase alarm of the update
  // acc1 leaves W^2 - P00' in its running sum, and the margin W in hold_term
  // is negative when |p'| >>> 16 alone exceeds PLIM.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_alarm <= 1'b0;
    end else if (alarm_eval) begin
      phase_alarm <= hold_term[23] || acc1_raw[57];
    end
  end

  // ==========================================================================
  // Write registers
  // ==========================================================================

  logic time_error_kept;

  assign time_error_kept = !track_update && !buildout_update;

  always_ff @(posedge clk) begin
    if (state_store[3]) begin
      case (store_word)
        3'd0:    state_wdata <= init_update ? 64'd0 : {last_cnt, edge_time};
        3'd1:    state_wdata <= {9'd0, status_bits, init_update ? 48'd0 : integ};
        3'd2:    state_wdata <= init_update ? 64'd0 : {16'd0, freq_word};
        3'd3:    state_wdata <= init_update ? 64'd0 : {1'b0, avg_cnt, avg_acc};
        3'd4:    state_wdata <= init_update ? 64'd0 : {2'd0, hist_ptr, hist_sum};
        default: state_wdata <= init_update ? 64'd0 : {32'd0, edge_fine};
      endcase
    end

    if (est_store[4]) begin
      if (init_update) begin
        case (est_store[3:0])
          4'd6:    est_wdata <= INIT_COV;
          4'd8:    est_wdata <= INIT_COV;
          4'd10:   est_wdata <= {32'd0, INIT_STEP};
          default: est_wdata <= 48'd0;
        endcase
      end else begin
        // Tracking and build-out updates store the time error and its
        // covariance as zero, so p counts from the last observed edge.
        case (est_store[3:0])
          4'd0:    est_wdata <= time_error_kept ? est_p : 48'd0;
          4'd1:    est_wdata <= est_f;
          4'd2:    est_wdata <= est_d;
          4'd3:    est_wdata <= time_error_kept ? cov00 : 48'd0;
          4'd4:    est_wdata <= time_error_kept ? cov01 : 48'd0;
          4'd5:    est_wdata <= time_error_kept ? cov02 : 48'd0;
          4'd6:    est_wdata <= cov11;
          4'd7:    est_wdata <= cov12;
          4'd8:    est_wdata <= cov22;
          4'd9:    est_wdata <= {16'd0, fine};
          4'd10:   est_wdata <= {fine_d, 8'd0, step_count};
          4'd11:   est_wdata <= cov_fine;
          default: est_wdata <= fine22;
        endcase
      end
    end

    if (hist_store) begin
      hist_wdata <= init_update ? 64'd0 : {16'd0, new_sample};
    end
  end

endmodule
