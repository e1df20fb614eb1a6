Release 1.1 holdover estimator, as a change to the release 1.0 RTL.

Every 48-bit covariance operand and the innovation v enter the multipliers
as a signed high half X[47:24] and a low half X[23:1], so the covariance
keeps its precision near R instead of losing its sign within a few tracking
updates. The tracking update writes the new P11 and P12 as K1 R and K2 R and
floors the diagonal at 0. The prediction holds the whole (f, d) block once
P11 + 2 P12 + P22 + Q1 passes 2^47 - 1. In HOLD, p integrates the difference
between f and the word sent, P00 to P02 follow from the stored covariance,
and the phase alarm adds one standard deviation of p (W^2 against P00').
Every other update stores p, P00, P01 and P02 as 0, so K0, N0 and the clear
of p on entering HOLD are gone. INIT writes P00 as 0, and P11 and P22 as
2^32 rather than 2^40, so that the drift row keeps its precision after INIT.

dpll_accumulator: six new product shifts in the term alignment, and the
diagonal's format as a clamp to 0 and 2^47 - 1 whose bounds are set at
operand select, so the accumulate stage keeps its result formats.
dpll_datapath: split multiplier operands, the block hold flag and the alarm
taken from the running sums one row late, zero stores outside HOLD.
dpll_sequencer: the step microprogram of release 1.1 and a three-bit write
condition. troyes_dpll: the new control line.

diff -ruN a/rtl/dpll_accumulator.sv b/rtl/dpll_accumulator.sv
--- a/rtl/dpll_accumulator.sv
+++ b/rtl/dpll_accumulator.sv
@@ -7,7 +7,7 @@
   input  logic        rst_n,
   // Operand fields of ctl are decoded by the datapath
   /* verilator lint_off UNUSEDSIGNAL */
-  input  logic [35:0] ctl,
+  input  logic [36:0] ctl,
   /* verilator lint_on UNUSEDSIGNAL */
   input  logic [57:0] base_in,
   input  logic [57:0] second_in,
@@ -19,7 +19,7 @@
   input  logic [47:0] term1_in,
   output logic        valid,
   output logic [4:0]  dest,
-  output logic [1:0]  gate,
+  output logic [2:0]  gate,
   output logic [57:0] result,
   output logic [57:0] raw
 );
@@ -28,13 +28,17 @@
   localparam logic [3:0] PS_OFF     = 4'd0;
   localparam logic [3:0] PS_NONE    = 4'd1;
   localparam logic [3:0] PS_LEFT1   = 4'd2;
-  localparam logic [3:0] PS_LEFT8   = 4'd3;
-  localparam logic [3:0] PS_LEFT9   = 4'd4;
-  localparam logic [3:0] PS_LEFT23  = 4'd5;
+  localparam logic [3:0] PS_LEFT23  = 4'd3;
+  localparam logic [3:0] PS_RIGHT7  = 4'd4;
+  localparam logic [3:0] PS_RIGHT8  = 4'd5;
   localparam logic [3:0] PS_RIGHT9  = 4'd6;
   localparam logic [3:0] PS_RIGHT21 = 4'd7;
-  localparam logic [3:0] PS_RIGHT23 = 4'd8;
-  localparam logic [3:0] PS_RIGHT32 = 4'd9;
+  localparam logic [3:0] PS_RIGHT22 = 4'd8;
+  localparam logic [3:0] PS_RIGHT23 = 4'd9;
+  localparam logic [3:0] PS_RIGHT24 = 4'd10;
+  localparam logic [3:0] PS_RIGHT30 = 4'd11;
+  localparam logic [3:0] PS_RIGHT31 = 4'd12;
+  localparam logic [3:0] PS_RIGHT32 = 4'd13;
 
   // Result formats
   localparam logic [2:0] FM_RAW         = 3'd0;
@@ -43,6 +47,9 @@
   localparam logic [2:0] FM_SAT24_SHR23 = 3'd3;
   localparam logic [2:0] FM_WRAP_SAT24  = 3'd4;
   localparam logic [2:0] FM_CLAMP       = 3'd5;
+  localparam logic [2:0] FM_DIAGONAL    = 3'd6;
+
+  localparam logic [47:0] DIAGONAL_MAX = {1'b0, {47{1'b1}}};
 
   logic [57:0] base;
   logic [57:0] addend_x;
@@ -52,6 +59,7 @@
   logic [2:0]  format;
   logic [47:0] limit;
   logic [57:0] limit_negated;
+  logic        floor_zero;
 
   function automatic logic [57:0] shift_term(input logic [47:0] product, input logic [3:0] shift);
     logic [57:0] value;
@@ -59,12 +67,16 @@
     case (shift)
       PS_NONE:    shift_term = value;
       PS_LEFT1:   shift_term = value << 1;
-      PS_LEFT8:   shift_term = value << 8;
-      PS_LEFT9:   shift_term = value << 9;
       PS_LEFT23:  shift_term = value << 23;
+      PS_RIGHT7:  shift_term = $signed(value) >>> 7;
+      PS_RIGHT8:  shift_term = $signed(value) >>> 8;
       PS_RIGHT9:  shift_term = $signed(value) >>> 9;
       PS_RIGHT21: shift_term = $signed(value) >>> 21;
+      PS_RIGHT22: shift_term = $signed(value) >>> 22;
       PS_RIGHT23: shift_term = $signed(value) >>> 23;
+      PS_RIGHT24: shift_term = $signed(value) >>> 24;
+      PS_RIGHT30: shift_term = $signed(value) >>> 30;
+      PS_RIGHT31: shift_term = $signed(value) >>> 31;
       PS_RIGHT32: shift_term = $signed(value) >>> 32;
       default:    shift_term = '0;
     endcase
@@ -97,6 +109,7 @@
   logic [57:0] term0_value;
   logic [57:0] term1_value;
   logic [47:0] limit_value;
+  logic        diagonal;
 
   assign use_term0 = ctl[17:14] != PS_OFF;
   assign term0_negate = ctl[18];
@@ -112,11 +125,16 @@
   // loaded before the row that clamps against it issues.
   assign limit_value = ctl[27] ? limit_fwlim : limit_ilim;
 
+  // The diagonal's format is a clamp to 0 and 2^47 - 1, decoded here into
+  // the clamp's bounds. The accumulate stage then keeps the result formats
+  // of the frozen design and no level is added to its result mux.
+  assign diagonal = ctl[26:24] == FM_DIAGONAL;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       valid <= 1'b0;
     end else begin
-      valid <= ctl[35];
+      valid <= ctl[36];
     end
   end
 
@@ -126,11 +144,12 @@
     carry_x       <= use_term0 ? term0_negate : ctl[13];
     addend_y      <= term1_value;
     carry_y       <= term1_negate;
-    format        <= ctl[26:24];
-    limit         <= limit_value;
-    limit_negated <= ctl[27] ? limit_fwlim_negated : limit_ilim_negated;
+    format        <= diagonal ? FM_CLAMP : ctl[26:24];
+    limit         <= diagonal ? DIAGONAL_MAX : limit_value;
+    limit_negated <= diagonal ? '0 : (ctl[27] ? limit_fwlim_negated : limit_ilim_negated);
+    floor_zero    <= diagonal;
     dest          <= ctl[32:28];
-    gate          <= ctl[34:33];
+    gate          <= ctl[35:33];
   end
 
   // ==========================================================================
@@ -141,6 +160,7 @@
   logic [57:0] save_carry;
   logic [57:0] total;
   logic [57:0] limit_wide;
+  logic [57:0] floor_wide;
   logic [57:0] over_sum;
   logic [57:0] over_carry;
   logic [57:0] under_sum;
@@ -164,11 +184,14 @@
   assign total = prefix_add(save_sum, save_carry, carry_y);
 
   // Limit comparisons beside the sum
+  // The lower bound of the diagonal's clamp is 0, taken from a register so
+  // that it reaches the compressor ahead of the save vectors.
   assign limit_wide = {10'd0, limit};
+  assign floor_wide = floor_zero ? '0 : limit_wide;
   assign over_sum = save_sum ^ save_carry ^ ~limit_wide;
   assign over_carry = {(save_sum[56:0] & save_carry[56:0]) | (save_sum[56:0] & ~limit_wide[56:0]) | (save_carry[56:0] & ~limit_wide[56:0]), 1'b0};
-  assign under_sum = save_sum ^ save_carry ^ limit_wide;
-  assign under_carry = {(save_sum[56:0] & save_carry[56:0]) | (save_sum[56:0] & limit_wide[56:0]) | (save_carry[56:0] & limit_wide[56:0]), 1'b0};
+  assign under_sum = save_sum ^ save_carry ^ floor_wide;
+  assign under_carry = {(save_sum[56:0] & save_carry[56:0]) | (save_sum[56:0] & floor_wide[56:0]) | (save_carry[56:0] & floor_wide[56:0]), 1'b0};
   assign over_total = prefix_add(over_sum, over_carry, carry_y);
   assign under_total = prefix_add(under_sum, under_carry, carry_y);
   assign above_limit = ~over_total[57];
diff -ruN a/rtl/dpll_datapath.sv b/rtl/dpll_datapath.sv
--- a/rtl/dpll_datapath.sv
+++ b/rtl/dpll_datapath.sv
@@ -9,8 +9,8 @@
   // Microinstruction of the next row
   input  logic [8:0]  mul0_ctl,
   input  logic [8:0]  mul1_ctl,
-  input  logic [35:0] acc0_ctl,
-  input  logic [35:0] acc1_ctl,
+  input  logic [36:0] acc0_ctl,
+  input  logic [36:0] acc1_ctl,
   input  logic [5:0]  norm_ctl,
   input  logic [4:0]  gains_load,
   input  logic [3:0]  state_load,
@@ -20,6 +20,7 @@
   input  logic [4:0]  est_store,
   input  logic        hist_store,
   input  logic        edge_load,
+  input  logic        block_check,
   input  logic        alarm_eval,
   input  logic        avg_commit,
   input  logic        snap_commit,
@@ -29,7 +30,6 @@
   input  logic        track_update,
   input  logic        hold_update,
   input  logic        buildout_update,
-  input  logic        clear_phase,
   input  logic        hold_source,
   input  logic [47:0] snap_ts,
   input  logic [15:0] snap_cnt,
@@ -69,25 +69,29 @@
   localparam logic [3:0] MA_COEF_A2   = 4'd6;
   localparam logic [3:0] MA_SN        = 4'd7;
   localparam logic [3:0] MA_RECIP     = 4'd8;
-  localparam logic [3:0] MA_N0        = 4'd9;
-  localparam logic [3:0] MA_N1        = 4'd10;
-  localparam logic [3:0] MA_N2        = 4'd11;
-  localparam logic [3:0] MA_K0        = 4'd12;
-  localparam logic [3:0] MA_K1        = 4'd13;
-  localparam logic [3:0] MA_K2        = 4'd14;
+  localparam logic [3:0] MA_N1        = 4'd9;
+  localparam logic [3:0] MA_N2        = 4'd10;
+  localparam logic [3:0] MA_K1        = 4'd11;
+  localparam logic [3:0] MA_K2        = 4'd12;
+  localparam logic [3:0] MA_HOLD_TERM = 4'd13;
 
   // Multiplier operand b
   localparam logic [3:0] MB_FW16        = 4'd0;
   localparam logic [3:0] MB_PERIOD_HIGH = 4'd1;
   localparam logic [3:0] MB_PERIOD_LOW  = 4'd2;
   localparam logic [3:0] MB_PHASE_ERR   = 4'd3;
-  localparam logic [3:0] MB_F16         = 4'd4;
+  localparam logic [3:0] MB_HOLD_TERM   = 4'd4;
   localparam logic [3:0] MB_COV01_HIGH  = 4'd5;
   localparam logic [3:0] MB_COV11_HIGH  = 4'd6;
   localparam logic [3:0] MB_COV12_HIGH  = 4'd7;
   localparam logic [3:0] MB_RECIP       = 4'd8;
   localparam logic [3:0] MB_NEWTON_U    = 4'd9;
-  localparam logic [3:0] MB_INNOV       = 4'd10;
+  localparam logic [3:0] MB_SPLIT_HIGH  = 4'd10;
+  localparam logic [3:0] MB_SPLIT_LOW   = 4'd11;
+  localparam logic [3:0] MB_COV01_LOW   = 4'd12;
+  localparam logic [3:0] MB_COV12_LOW   = 4'd13;
+  localparam logic [3:0] MB_NOISE_HIGH  = 4'd14;
+  localparam logic [3:0] MB_NOISE_LOW   = 4'd15;
 
   // Accumulator operands
   localparam logic [4:0] OP_ZERO        = 5'd0;
@@ -119,6 +123,8 @@
   localparam logic [4:0] OP_HOLD_SOURCE = 5'd26;
   localparam logic [4:0] OP_SEED        = 5'd27;
   localparam logic [4:0] OP_TWO45       = 5'd28;
+  localparam logic [4:0] OP_PHASE_LIMIT = 5'd29;
+  localparam logic [4:0] OP_PHASE_MAG   = 5'd30;
 
   // Shifts of the second operand
   localparam logic [2:0] CS_NONE    = 3'd0;
@@ -134,7 +140,7 @@
   localparam logic [4:0] DS_PHASE_ERR  = 5'd4;
   localparam logic [4:0] DS_INTEG      = 5'd5;
   localparam logic [4:0] DS_FREQ_WORD  = 5'd6;
-  localparam logic [4:0] DS_F16        = 5'd7;
+  localparam logic [4:0] DS_HOLD_TERM  = 5'd7;
   localparam logic [4:0] DS_EST_P      = 5'd8;
   localparam logic [4:0] DS_EST_F      = 5'd9;
   localparam logic [4:0] DS_EST_D      = 5'd10;
@@ -147,39 +153,36 @@
   localparam logic [4:0] DS_NORM_VALUE = 5'd17;
   localparam logic [4:0] DS_RECIP      = 5'd18;
   localparam logic [4:0] DS_NEWTON_U   = 5'd19;
-  localparam logic [4:0] DS_K0         = 5'd20;
   localparam logic [4:0] DS_K1         = 5'd21;
   localparam logic [4:0] DS_K2         = 5'd22;
-  localparam logic [4:0] DS_INNOV      = 5'd23;
+  localparam logic [4:0] DS_SPLIT      = 5'd23;
   localparam logic [4:0] DS_AVG_ACC    = 5'd24;
   localparam logic [4:0] DS_NEW_SAMPLE = 5'd25;
   localparam logic [4:0] DS_HIST_SUM   = 5'd26;
   localparam logic [4:0] DS_HOLD_WORD  = 5'd27;
 
   // Write conditions
-  localparam logic [1:0] GT_ALWAYS = 2'd0;
-  localparam logic [1:0] GT_TRACK  = 2'd1;
-  localparam logic [1:0] GT_HOLD   = 2'd2;
-  localparam logic [1:0] GT_SAMPLE = 2'd3;
+  localparam logic [2:0] GT_ALWAYS = 3'd0;
+  localparam logic [2:0] GT_TRACK  = 3'd1;
+  localparam logic [2:0] GT_HOLD   = 3'd2;
+  localparam logic [2:0] GT_SAMPLE = 3'd3;
+  localparam logic [2:0] GT_UNHELD = 3'd4;
 
   // Normalisation
   localparam logic [1:0] NO_NONE  = 2'd0;
   localparam logic [1:0] NO_COUNT = 2'd1;
   localparam logic [1:0] NO_SHIFT = 2'd2;
 
-  localparam logic [1:0] NS_VALUE = 2'd0;
-  localparam logic [1:0] NS_COV01 = 2'd1;
+  // Sources and destinations other than these are S and Sn
   localparam logic [1:0] NS_COV11 = 2'd2;
   localparam logic [1:0] NS_COV12 = 2'd3;
 
-  localparam logic [1:0] ND_SN = 2'd0;
-  localparam logic [1:0] ND_N0 = 2'd1;
   localparam logic [1:0] ND_N1 = 2'd2;
   localparam logic [1:0] ND_N2 = 2'd3;
 
   localparam logic [57:0] SEED_VALUE  = 58'd6111432;
   localparam logic [57:0] TWO45_VALUE = 58'd1 << 45;
-  localparam logic [47:0] INIT_COV    = 48'd1 << 40;
+  localparam logic [47:0] INIT_COV    = 48'd1 << 32;
 
   // ==========================================================================
   // Register file
@@ -228,19 +231,25 @@
   logic [47:0] period;
   /* verilator lint_on UNUSEDSIGNAL */
   logic [23:0] phase_err;
-  logic [23:0] f16;
   logic [47:0] norm_value;
   logic [5:0]  norm_shift;
   logic [23:0] sn;
   logic [23:0] recip;
   logic [23:0] newton_u;
-  logic [23:0] n0;
   logic [23:0] n1;
   logic [23:0] n2;
-  logic [23:0] k0;
   logic [23:0] k1;
   logic [23:0] k2;
-  logic [23:0] innov;
+  logic        block_held;
+
+  // Two values share each register below, because their uses never overlap
+  // in a slot: g until its product issues, then the alarm margin W, and T
+  // for the HOLD terms in the first rows, then the innovation v.
+  logic [23:0] hold_term;
+  // The low half of a split operand starts at bit 1
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [47:0] split_operand;
+  /* verilator lint_on UNUSEDSIGNAL */
   logic [47:0] old_sample;
   logic [47:0] new_sample;
 
@@ -275,30 +284,37 @@
       MA_COEF_A2:   mult_a = coef_a2;
       MA_SN:        mult_a = sn;
       MA_RECIP:     mult_a = recip;
-      MA_N0:        mult_a = n0;
       MA_N1:        mult_a = n1;
       MA_N2:        mult_a = n2;
-      MA_K0:        mult_a = k0;
       MA_K1:        mult_a = k1;
       MA_K2:        mult_a = k2;
+      MA_HOLD_TERM: mult_a = hold_term;
       default:      mult_a = '0;
     endcase
   endfunction
 
+  // A 48-bit operand X enters as its signed high half X[47:24] and its low
+  // half X[23:1]. The two products are aligned and summed in one
+  // accumulation, where a high half alone left a covariance near R with
+  // terms of 0 or -1.
   function automatic logic [23:0] mult_b(input logic [3:0] sel);
     case (sel)
       MB_FW16:        mult_b = fw16;
       MB_PERIOD_HIGH: mult_b = period[46:23];
       MB_PERIOD_LOW:  mult_b = {1'b0, period[22:0]};
       MB_PHASE_ERR:   mult_b = phase_err;
-      MB_F16:         mult_b = f16;
+      MB_HOLD_TERM:   mult_b = hold_term;
       MB_COV01_HIGH:  mult_b = cov01[47:24];
       MB_COV11_HIGH:  mult_b = cov11[47:24];
       MB_COV12_HIGH:  mult_b = cov12[47:24];
       MB_RECIP:       mult_b = recip;
       MB_NEWTON_U:    mult_b = newton_u;
-      MB_INNOV:       mult_b = innov;
-      default:        mult_b = '0;
+      MB_SPLIT_HIGH:  mult_b = split_operand[47:24];
+      MB_SPLIT_LOW:   mult_b = {1'b0, split_operand[23:1]};
+      MB_COV01_LOW:   mult_b = {1'b0, cov01[23:1]};
+      MB_COV12_LOW:   mult_b = {1'b0, cov12[23:1]};
+      MB_NOISE_HIGH:  mult_b = {15'd0, r_noise[31:23]};
+      MB_NOISE_LOW:   mult_b = {1'b0, r_noise[22:0]};
     endcase
   endfunction
 
@@ -318,7 +334,7 @@
       OP_INTEG:       acc_operand = ext48(integ);
       OP_FREQ_WORD:   acc_operand = ext48(freq_word);
       OP_SNAP_TS:     acc_operand = ext48(snap_ts);
-      OP_EST_P:       acc_operand = clear_phase ? '0 : ext48(est_p);
+      OP_EST_P:       acc_operand = ext48(est_p);
       OP_EST_F:       acc_operand = ext48(est_f);
       OP_EST_D:       acc_operand = ext48(est_d);
       OP_COV00:       acc_operand = ext48(cov00);
@@ -339,6 +355,8 @@
       OP_HOLD_SOURCE: acc_operand = hold_source ? ext48(est_f) : hist_average;
       OP_SEED:        acc_operand = SEED_VALUE;
       OP_TWO45:       acc_operand = TWO45_VALUE;
+      OP_PHASE_LIMIT: acc_operand = zext32(phase_limit);
+      OP_PHASE_MAG:   acc_operand = {26'd0, phase_magnitude[47:16]};
       default:        acc_operand = '0;
     endcase
   endfunction
@@ -401,8 +419,8 @@
   logic        acc1_valid;
   logic [4:0]  acc0_dest;
   logic [4:0]  acc1_dest;
-  logic [1:0]  acc0_gate;
-  logic [1:0]  acc1_gate;
+  logic [2:0]  acc0_gate;
+  logic [2:0]  acc1_gate;
 
   dpll_accumulator u_acc0 (
     .clk                 (clk),
@@ -445,12 +463,13 @@
   logic gate0_open;
   logic gate1_open;
 
-  function automatic logic gate_open(input logic [1:0] gate);
+  function automatic logic gate_open(input logic [2:0] gate);
     case (gate)
       GT_ALWAYS: gate_open = 1'b1;
       GT_TRACK:  gate_open = track_update;
       GT_HOLD:   gate_open = hold_update;
       GT_SAMPLE: gate_open = track_update & sample_due;
+      GT_UNHELD: gate_open = !block_held;
       default:   gate_open = 1'b1;
     endcase
   endfunction
@@ -507,10 +526,9 @@
   always_ff @(posedge clk) begin
     norm_dest <= norm_ctl[5:4];
     case (norm_ctl[3:2])
-      NS_COV01: norm_in <= cov01;
       NS_COV11: norm_in <= cov11;
       NS_COV12: norm_in <= cov12;
-      NS_VALUE: norm_in <= norm_value;
+      default:  norm_in <= norm_value;
     endcase
   end
 
@@ -726,8 +744,8 @@
     if (write0[DS_PHASE_ERR] || write1[DS_PHASE_ERR]) begin
       phase_err <= 24'(acc_pick(DS_PHASE_ERR, acc0_result, acc1_result));
     end
-    if (write0[DS_F16] || write1[DS_F16]) begin
-      f16 <= 24'(acc_pick(DS_F16, acc0_result, acc1_result));
+    if (write0[DS_HOLD_TERM] || write1[DS_HOLD_TERM]) begin
+      hold_term <= 24'(acc_pick(DS_HOLD_TERM, acc0_result, acc1_result));
     end
     if (write0[DS_RECIP] || write1[DS_RECIP]) begin
       recip <= 24'(acc_pick(DS_RECIP, acc0_result, acc1_result));
@@ -735,17 +753,14 @@
     if (write0[DS_NEWTON_U] || write1[DS_NEWTON_U]) begin
       newton_u <= 24'(acc_pick(DS_NEWTON_U, acc0_result, acc1_result));
     end
-    if (write0[DS_K0] || write1[DS_K0]) begin
-      k0 <= 24'(acc_pick(DS_K0, acc0_result, acc1_result));
-    end
     if (write0[DS_K1] || write1[DS_K1]) begin
       k1 <= 24'(acc_pick(DS_K1, acc0_result, acc1_result));
     end
     if (write0[DS_K2] || write1[DS_K2]) begin
       k2 <= 24'(acc_pick(DS_K2, acc0_result, acc1_result));
     end
-    if (write0[DS_INNOV] || write1[DS_INNOV]) begin
-      innov <= 24'(acc_pick(DS_INNOV, acc0_result, acc1_result));
+    if (write0[DS_SPLIT] || write1[DS_SPLIT]) begin
+      split_operand <= 48'(acc_pick(DS_SPLIT, acc0_result, acc1_result));
     end
   end
 
@@ -759,20 +774,31 @@
     end
     if (norm_op == NO_SHIFT) begin
       case (norm_dest)
-        ND_N0:   n0 <= norm_high;
         ND_N1:   n1 <= norm_high;
         ND_N2:   n2 <= norm_high;
-        ND_SN:   sn <= norm_high;
+        default: sn <= norm_high;
       endcase
     end
   end
 
+  // Prediction hold of the (f, d) block
+  // The sum P11 + 2 P12 + P22 + Q1 is left unsaturated in acc0 and tested
+  // from its running sum one row later, so that the write enables of P11',
+  // P12' and P22' come from a register rather than from the accumulate stage.
+  always_ff @(posedge clk) begin
+    if (block_check) begin
+      block_held <= !acc0_raw[57] && acc0_raw[56:47] != '0;
+    end
+  end
+
   // Phase alarm of the update
+  // acc1 leaves W^2 - P00' in its running sum, and the margin W in hold_term
+  // is negative when |p'| >>> 16 alone exceeds PLIM.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       phase_alarm <= 1'b0;
     end else if (alarm_eval) begin
-      phase_alarm <= phase_magnitude[47:16] > phase_limit;
+      phase_alarm <= hold_term[23] || acc1_raw[57];
     end
   end
 
@@ -793,15 +819,18 @@
 
     if (est_store[4]) begin
       if (init_update) begin
-        est_wdata <= (est_store[3:0] == 4'd3 || est_store[3:0] == 4'd6 || est_store[3:0] == 4'd8) ? INIT_COV : 48'd0;
+        est_wdata <= (est_store[3:0] == 4'd6 || est_store[3:0] == 4'd8) ? INIT_COV : 48'd0;
       end else begin
+        // The time error and its covariance carry over only from one HOLD
+        // update to the next. Every other update stores them as zero, so a
+        // holdover starts from no time error against the lost reference.
         case (est_store[3:0])
-          4'd0:    est_wdata <= est_p;
+          4'd0:    est_wdata <= hold_update ? est_p : 48'd0;
           4'd1:    est_wdata <= est_f;
           4'd2:    est_wdata <= est_d;
-          4'd3:    est_wdata <= cov00;
-          4'd4:    est_wdata <= cov01;
-          4'd5:    est_wdata <= cov02;
+          4'd3:    est_wdata <= hold_update ? cov00 : 48'd0;
+          4'd4:    est_wdata <= hold_update ? cov01 : 48'd0;
+          4'd5:    est_wdata <= hold_update ? cov02 : 48'd0;
           4'd6:    est_wdata <= cov11;
           4'd7:    est_wdata <= cov12;
           default: est_wdata <= cov22;
diff -ruN a/rtl/dpll_sequencer.sv b/rtl/dpll_sequencer.sv
--- a/rtl/dpll_sequencer.sv
+++ b/rtl/dpll_sequencer.sv
@@ -59,8 +59,8 @@
   // Datapath microinstruction
   output logic [8:0]              mul0_ctl,
   output logic [8:0]              mul1_ctl,
-  output logic [35:0]             acc0_ctl,
-  output logic [35:0]             acc1_ctl,
+  output logic [36:0]             acc0_ctl,
+  output logic [36:0]             acc1_ctl,
   output logic [5:0]              norm_ctl,
   output logic [4:0]              gains_load,
   output logic [3:0]              state_load,
@@ -70,6 +70,7 @@
   output logic [4:0]              est_store,
   output logic                    hist_store,
   output logic                    edge_load,
+  output logic                    block_check,
   output logic                    alarm_eval,
   output logic                    avg_commit,
   output logic                    snap_commit,
@@ -79,7 +80,6 @@
   output logic                    track_update,
   output logic                    hold_update,
   output logic                    buildout_update,
-  output logic                    clear_phase,
   output logic                    hold_source,
   output logic [47:0]             snap_ts,
   output logic [15:0]             snap_cnt,
@@ -110,25 +110,29 @@
   localparam logic [3:0] MA_COEF_A2   = 4'd6;
   localparam logic [3:0] MA_SN        = 4'd7;
   localparam logic [3:0] MA_RECIP     = 4'd8;
-  localparam logic [3:0] MA_N0        = 4'd9;
-  localparam logic [3:0] MA_N1        = 4'd10;
-  localparam logic [3:0] MA_N2        = 4'd11;
-  localparam logic [3:0] MA_K0        = 4'd12;
-  localparam logic [3:0] MA_K1        = 4'd13;
-  localparam logic [3:0] MA_K2        = 4'd14;
+  localparam logic [3:0] MA_N1        = 4'd9;
+  localparam logic [3:0] MA_N2        = 4'd10;
+  localparam logic [3:0] MA_K1        = 4'd11;
+  localparam logic [3:0] MA_K2        = 4'd12;
+  localparam logic [3:0] MA_HOLD_TERM = 4'd13;
 
   // Multiplier operand b
   localparam logic [3:0] MB_FW16        = 4'd0;
   localparam logic [3:0] MB_PERIOD_HIGH = 4'd1;
   localparam logic [3:0] MB_PERIOD_LOW  = 4'd2;
   localparam logic [3:0] MB_PHASE_ERR   = 4'd3;
-  localparam logic [3:0] MB_F16         = 4'd4;
+  localparam logic [3:0] MB_HOLD_TERM   = 4'd4;
   localparam logic [3:0] MB_COV01_HIGH  = 4'd5;
   localparam logic [3:0] MB_COV11_HIGH  = 4'd6;
   localparam logic [3:0] MB_COV12_HIGH  = 4'd7;
   localparam logic [3:0] MB_RECIP       = 4'd8;
   localparam logic [3:0] MB_NEWTON_U    = 4'd9;
-  localparam logic [3:0] MB_INNOV       = 4'd10;
+  localparam logic [3:0] MB_SPLIT_HIGH  = 4'd10;
+  localparam logic [3:0] MB_SPLIT_LOW   = 4'd11;
+  localparam logic [3:0] MB_COV01_LOW   = 4'd12;
+  localparam logic [3:0] MB_COV12_LOW   = 4'd13;
+  localparam logic [3:0] MB_NOISE_HIGH  = 4'd14;
+  localparam logic [3:0] MB_NOISE_LOW   = 4'd15;
 
   // Accumulator operands
   localparam logic [4:0] OP_ZERO        = 5'd0;
@@ -160,6 +164,8 @@
   localparam logic [4:0] OP_HOLD_SOURCE = 5'd26;
   localparam logic [4:0] OP_SEED        = 5'd27;
   localparam logic [4:0] OP_TWO45       = 5'd28;
+  localparam logic [4:0] OP_PHASE_LIMIT = 5'd29;
+  localparam logic [4:0] OP_PHASE_MAG   = 5'd30;
 
   // Shifts of the second operand
   localparam logic [2:0] CS_NONE    = 3'd0;
@@ -172,13 +178,17 @@
   localparam logic [3:0] PS_OFF     = 4'd0;
   localparam logic [3:0] PS_NONE    = 4'd1;
   localparam logic [3:0] PS_LEFT1   = 4'd2;
-  localparam logic [3:0] PS_LEFT8   = 4'd3;
-  localparam logic [3:0] PS_LEFT9   = 4'd4;
-  localparam logic [3:0] PS_LEFT23  = 4'd5;
+  localparam logic [3:0] PS_LEFT23  = 4'd3;
+  localparam logic [3:0] PS_RIGHT7  = 4'd4;
+  localparam logic [3:0] PS_RIGHT8  = 4'd5;
   localparam logic [3:0] PS_RIGHT9  = 4'd6;
   localparam logic [3:0] PS_RIGHT21 = 4'd7;
-  localparam logic [3:0] PS_RIGHT23 = 4'd8;
-  localparam logic [3:0] PS_RIGHT32 = 4'd9;
+  localparam logic [3:0] PS_RIGHT22 = 4'd8;
+  localparam logic [3:0] PS_RIGHT23 = 4'd9;
+  localparam logic [3:0] PS_RIGHT24 = 4'd10;
+  localparam logic [3:0] PS_RIGHT30 = 4'd11;
+  localparam logic [3:0] PS_RIGHT31 = 4'd12;
+  localparam logic [3:0] PS_RIGHT32 = 4'd13;
 
   // Result formats
   localparam logic [2:0] FM_RAW         = 3'd0;
@@ -187,6 +197,7 @@
   localparam logic [2:0] FM_SAT24_SHR23 = 3'd3;
   localparam logic [2:0] FM_WRAP_SAT24  = 3'd4;
   localparam logic [2:0] FM_CLAMP       = 3'd5;
+  localparam logic [2:0] FM_DIAGONAL    = 3'd6;
 
   // Destinations
   localparam logic [4:0] DS_NONE       = 5'd0;
@@ -196,7 +207,7 @@
   localparam logic [4:0] DS_PHASE_ERR  = 5'd4;
   localparam logic [4:0] DS_INTEG      = 5'd5;
   localparam logic [4:0] DS_FREQ_WORD  = 5'd6;
-  localparam logic [4:0] DS_F16        = 5'd7;
+  localparam logic [4:0] DS_HOLD_TERM  = 5'd7;
   localparam logic [4:0] DS_EST_P      = 5'd8;
   localparam logic [4:0] DS_EST_F      = 5'd9;
   localparam logic [4:0] DS_EST_D      = 5'd10;
@@ -209,32 +220,30 @@
   localparam logic [4:0] DS_NORM_VALUE = 5'd17;
   localparam logic [4:0] DS_RECIP      = 5'd18;
   localparam logic [4:0] DS_NEWTON_U   = 5'd19;
-  localparam logic [4:0] DS_K0         = 5'd20;
   localparam logic [4:0] DS_K1         = 5'd21;
   localparam logic [4:0] DS_K2         = 5'd22;
-  localparam logic [4:0] DS_INNOV      = 5'd23;
+  localparam logic [4:0] DS_SPLIT      = 5'd23;
   localparam logic [4:0] DS_AVG_ACC    = 5'd24;
   localparam logic [4:0] DS_NEW_SAMPLE = 5'd25;
   localparam logic [4:0] DS_HIST_SUM   = 5'd26;
   localparam logic [4:0] DS_HOLD_WORD  = 5'd27;
 
   // Write conditions
-  localparam logic [1:0] GT_ALWAYS = 2'd0;
-  localparam logic [1:0] GT_TRACK  = 2'd1;
-  localparam logic [1:0] GT_HOLD   = 2'd2;
-  localparam logic [1:0] GT_SAMPLE = 2'd3;
+  localparam logic [2:0] GT_ALWAYS = 3'd0;
+  localparam logic [2:0] GT_TRACK  = 3'd1;
+  localparam logic [2:0] GT_HOLD   = 3'd2;
+  localparam logic [2:0] GT_SAMPLE = 3'd3;
+  localparam logic [2:0] GT_UNHELD = 3'd4;
 
   // Normalisation
   localparam logic [1:0] NO_COUNT = 2'd1;
   localparam logic [1:0] NO_SHIFT = 2'd2;
 
   localparam logic [1:0] NS_VALUE = 2'd0;
-  localparam logic [1:0] NS_COV01 = 2'd1;
   localparam logic [1:0] NS_COV11 = 2'd2;
   localparam logic [1:0] NS_COV12 = 2'd3;
 
   localparam logic [1:0] ND_SN = 2'd0;
-  localparam logic [1:0] ND_N0 = 2'd1;
   localparam logic [1:0] ND_N1 = 2'd2;
   localparam logic [1:0] ND_N2 = 2'd3;
 
@@ -250,7 +259,7 @@
     mul = {b_sel, a_sel, 1'b1};
   endfunction
 
-  function automatic logic [35:0] acc(
+  function automatic logic [36:0] acc(
     input logic [4:0] base_sel,
     input logic [4:0] second_sel,
     input logic [2:0] second_shift,
@@ -262,7 +271,7 @@
     input logic [2:0] format,
     input logic       limit_fwlim,
     input logic [4:0] dest,
-    input logic [1:0] gate
+    input logic [2:0] gate
   );
     acc = {1'b1, gate, dest, limit_fwlim, format, term1_negate, term1_shift, term0_negate, term0_shift,
            second_negate, second_shift, second_sel, base_sel};
@@ -342,10 +351,11 @@
 
   logic [8:0]  rom_mul0;
   logic [8:0]  rom_mul1;
-  logic [35:0] rom_acc0;
-  logic [35:0] rom_acc1;
+  logic [36:0] rom_acc0;
+  logic [36:0] rom_acc1;
   logic [5:0]  rom_norm;
   logic        rom_edge_load;
+  logic        rom_block_check;
   logic        rom_alarm_eval;
   logic        rom_avg_commit;
   logic        rom_snap_commit;
@@ -359,10 +369,12 @@
     rom_acc1 = '0;
     rom_norm = '0;
     rom_edge_load = 1'b0;
+    rom_block_check = 1'b0;
     rom_alarm_eval = 1'b0;
     rom_avg_commit = 1'b0;
     rom_snap_commit = 1'b0;
     case (lead_row)
+      // Prediction of the (f, d) block
       7'd4: begin
         rom_acc0 = acc(OP_COV11, OP_Q1, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS);
         rom_acc1 = acc(OP_ZERO, OP_FREQ_WORD, CS_RIGHT16, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT24, 1'b0, DS_FW16, GT_ALWAYS);
@@ -373,161 +385,182 @@
       7'd6: begin
         rom_acc1 = acc(OP_COV22, OP_COV12, CS_LEFT1, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS);
       end
+      // HOLD terms of p, P00, P01 and P02 from the stored values
+      7'd7: begin
+        rom_acc0 = acc(OP_COV11, OP_COV12, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_SPLIT, GT_ALWAYS);
+      end
       7'd8: begin
-        rom_acc0 = acc(OP_ACC0_RAW, OP_ACC1_RAW, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_COV11, GT_ALWAYS);
-        rom_mul0 = mul(MA_COEF_A, MB_COV01_HIGH);
+        rom_acc0 = acc(OP_ACC0_RAW, OP_ACC1_RAW, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS);
         rom_mul1 = mul(MA_COEF_A2, MB_COV11_HIGH);
       end
       7'd9: begin
-        rom_mul0 = mul(MA_COEF_A, MB_COV11_HIGH);
-        rom_mul1 = mul(MA_COEF_A, MB_COV12_HIGH);
+        rom_mul0 = mul(MA_COEF_A, MB_SPLIT_HIGH);
+        rom_mul1 = mul(MA_COEF_A, MB_SPLIT_LOW);
       end
+      // P11', P12' and P22' are written only while P11 + 2 P12 + P22 + Q1 stays
+      // below 2^47. Past it the whole block is held, because a saturated P11
+      // and P12 beside an unsaturated P22 leave it indefinite and drive K2 to 1
+      // at the return to LOCK.
       7'd10: begin
-        rom_acc0 = acc(OP_COV11, OP_R_NOISE, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_NORM_VALUE, GT_ALWAYS);
-        rom_acc1 = acc(OP_COV00, OP_ZERO, CS_NONE, 1'b0, PS_LEFT9, 1'b0, PS_LEFT8, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS);
-        rom_mul0 = mul(MA_PN_HIGH, MB_FW16);
-        rom_mul1 = mul(MA_PN_LOW, MB_FW16);
+        rom_acc0 = acc(OP_ACC0_RAW, OP_ZERO, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_DIAGONAL, 1'b0, DS_COV11, GT_UNHELD);
+        rom_acc1 = acc(OP_COV00, OP_Q0, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_RIGHT24, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS);
+        rom_block_check = 1'b1;
       end
       7'd11: begin
-        rom_acc0 = acc(OP_COV01, OP_ZERO, CS_NONE, 1'b0, PS_LEFT8, 1'b0, PS_LEFT8, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS);
-        rom_acc1 = acc(OP_ZERO, OP_EST_F, CS_RIGHT16, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT24, 1'b0, DS_F16, GT_ALWAYS);
+        rom_acc0 = acc(OP_COV01, OP_ZERO, CS_NONE, 1'b0, PS_RIGHT8, 1'b0, PS_RIGHT31, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS);
         rom_mul0 = mul(MA_COEF_A, MB_COV12_HIGH);
+        rom_mul1 = mul(MA_COEF_A, MB_COV12_LOW);
       end
       7'd12: begin
-        rom_acc0 = acc(OP_PN, OP_ZERO, CS_NONE, 1'b0, PS_RIGHT9, 1'b0, PS_RIGHT32, 1'b0, FM_SAT48, 1'b0, DS_PERIOD, GT_ALWAYS);
-        rom_acc1 = acc(OP_ACC1_RAW, OP_Q0, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_COV00, GT_ALWAYS);
-        rom_norm = norm(NO_COUNT, NS_VALUE, ND_SN);
+        rom_acc0 = acc(OP_COV11, OP_R_NOISE, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_NORM_VALUE, GT_ALWAYS);
+        rom_mul0 = mul(MA_COEF_A, MB_COV01_HIGH);
+        rom_mul1 = mul(MA_COEF_A, MB_COV01_LOW);
       end
       7'd13: begin
         rom_acc0 = acc(OP_ACC0_RAW, OP_COV02, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_COV01, GT_ALWAYS);
-        rom_acc1 = acc(OP_COV02, OP_ZERO, CS_NONE, 1'b0, PS_LEFT8, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_COV02, GT_ALWAYS);
-        rom_mul0 = mul(MA_COEF_A, MB_F16);
+        rom_acc1 = acc(OP_COV02, OP_ZERO, CS_NONE, 1'b0, PS_RIGHT8, 1'b0, PS_RIGHT31, 1'b0, FM_SAT48, 1'b0, DS_COV02, GT_ALWAYS);
+        rom_mul0 = mul(MA_PN_HIGH, MB_FW16);
+        rom_mul1 = mul(MA_PN_LOW, MB_FW16);
       end
       7'd14: begin
-        rom_acc0 = acc(OP_COV12, OP_COV22, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_COV12, GT_ALWAYS);
-        rom_acc1 = acc(OP_EST_F, OP_EST_D, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_EST_F, GT_ALWAYS);
-        rom_mul0 = mul(MA_EDGE_DIFF, MB_PERIOD_HIGH);
-        rom_mul1 = mul(MA_EDGE_DIFF, MB_PERIOD_LOW);
-        rom_norm = norm(NO_SHIFT, NS_VALUE, ND_SN);
+        rom_acc0 = acc(OP_EST_F, OP_FREQ_WORD, CS_NONE, 1'b1, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS);
+        rom_acc1 = acc(OP_ACC1_RAW, OP_ZERO, CS_NONE, 1'b0, PS_RIGHT7, 1'b0, PS_RIGHT30, 1'b0, FM_DIAGONAL, 1'b0, DS_COV00, GT_ALWAYS);
+        rom_norm = norm(NO_COUNT, NS_VALUE, ND_SN);
       end
       7'd15: begin
-        rom_acc0 = acc(OP_EST_P, OP_ZERO, CS_NONE, 1'b0, PS_NONE, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_EST_P, GT_ALWAYS);
-        rom_acc1 = acc(OP_COV22, OP_Q2, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_COV22, GT_ALWAYS);
+        rom_acc0 = acc(OP_PN, OP_ZERO, CS_NONE, 1'b0, PS_RIGHT9, 1'b0, PS_RIGHT32, 1'b0, FM_SAT48, 1'b0, DS_PERIOD, GT_ALWAYS);
+        rom_acc1 = acc(OP_EST_F, OP_EST_D, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_EST_F, GT_ALWAYS);
       end
       7'd16: begin
-        rom_acc0 = acc(OP_EDGE_TIME, OP_ZERO, CS_NONE, 1'b0, PS_LEFT23, 1'b0, PS_NONE, 1'b0, FM_RAW, 1'b0, DS_EDGE_TIME, GT_TRACK);
-        rom_acc1 = acc(OP_SEED, OP_SN, CS_RIGHT1, 1'b1, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT24, 1'b0, DS_RECIP, GT_ALWAYS);
-        rom_norm = norm(NO_SHIFT, NS_COV11, ND_N1);
+        rom_acc0 = acc(OP_ZERO, OP_ACC0_RAW, CS_RIGHT16, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT24, 1'b0, DS_HOLD_TERM, GT_ALWAYS);
+        rom_acc1 = acc(OP_COV12, OP_COV22, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_COV12, GT_UNHELD);
+        rom_norm = norm(NO_SHIFT, NS_VALUE, ND_SN);
       end
       7'd17: begin
-        rom_norm = norm(NO_SHIFT, NS_COV01, ND_N0);
+        rom_acc1 = acc(OP_COV22, OP_Q2, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_DIAGONAL, 1'b0, DS_COV22, GT_UNHELD);
+        rom_mul0 = mul(MA_EDGE_DIFF, MB_PERIOD_HIGH);
+        rom_mul1 = mul(MA_EDGE_DIFF, MB_PERIOD_LOW);
       end
       7'd18: begin
-        rom_acc0 = acc(OP_SNAP_TS, OP_EDGE_TIME, CS_NONE, 1'b1, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_WRAP_SAT24, 1'b0, DS_PHASE_ERR, GT_ALWAYS);
-        rom_mul0 = mul(MA_SN, MB_RECIP);
-        rom_norm = norm(NO_SHIFT, NS_COV12, ND_N2);
+        rom_acc1 = acc(OP_SEED, OP_SN, CS_RIGHT1, 1'b1, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT24, 1'b0, DS_RECIP, GT_ALWAYS);
+        rom_mul0 = mul(MA_COEF_A, MB_HOLD_TERM);
+        rom_norm = norm(NO_SHIFT, NS_COV11, ND_N1);
       end
       7'd19: begin
-        rom_acc0 = acc(OP_ZERO, OP_HOLD_SOURCE, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_CLAMP, 1'b1, DS_HOLD_WORD, GT_HOLD);
+        rom_acc0 = acc(OP_EDGE_TIME, OP_ZERO, CS_NONE, 1'b0, PS_LEFT23, 1'b0, PS_NONE, 1'b0, FM_RAW, 1'b0, DS_EDGE_TIME, GT_TRACK);
+        rom_acc1 = acc(OP_ZERO, OP_HOLD_SOURCE, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_CLAMP, 1'b1, DS_HOLD_WORD, GT_HOLD);
       end
       7'd20: begin
-        rom_acc0 = acc(OP_HIST_SUM, OP_OLD_SAMPLE, CS_NONE, 1'b1, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_HIST_SUM, GT_SAMPLE);
-        rom_acc1 = acc(OP_TWO45, OP_ZERO, CS_NONE, 1'b0, PS_NONE, 1'b1, PS_OFF, 1'b0, FM_SAT24_SHR23, 1'b0, DS_NEWTON_U, GT_ALWAYS);
-        rom_mul0 = mul(MA_KI, MB_PHASE_ERR);
+        rom_acc0 = acc(OP_EST_P, OP_ZERO, CS_NONE, 1'b0, PS_NONE, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_EST_P, GT_ALWAYS);
+        rom_mul0 = mul(MA_SN, MB_RECIP);
+        rom_norm = norm(NO_SHIFT, NS_COV12, ND_N2);
       end
       7'd21: begin
-        rom_alarm_eval = 1'b1;
+        rom_acc0 = acc(OP_SNAP_TS, OP_EDGE_TIME, CS_NONE, 1'b1, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_WRAP_SAT24, 1'b0, DS_PHASE_ERR, GT_ALWAYS);
+        rom_acc1 = acc(OP_HIST_SUM, OP_OLD_SAMPLE, CS_NONE, 1'b1, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_HIST_SUM, GT_SAMPLE);
       end
+      // Alarm margin W, then W^2 - P00' left in acc1 for the alarm in row 29
       7'd22: begin
-        rom_acc0 = acc(OP_INTEG, OP_ZERO, CS_NONE, 1'b0, PS_NONE, 1'b0, PS_OFF, 1'b0, FM_CLAMP, 1'b0, DS_INTEG, GT_TRACK);
-        rom_mul0 = mul(MA_RECIP, MB_NEWTON_U);
+        rom_acc0 = acc(OP_PHASE_LIMIT, OP_PHASE_MAG, CS_NONE, 1'b1, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT24, 1'b0, DS_HOLD_TERM, GT_ALWAYS);
+        rom_acc1 = acc(OP_TWO45, OP_ZERO, CS_NONE, 1'b0, PS_NONE, 1'b1, PS_OFF, 1'b0, FM_SAT24_SHR23, 1'b0, DS_NEWTON_U, GT_ALWAYS);
+      end
+      7'd23: begin
+        rom_mul1 = mul(MA_KI, MB_PHASE_ERR);
       end
       7'd24: begin
-        rom_acc1 = acc(OP_ZERO, OP_ZERO, CS_NONE, 1'b0, PS_RIGHT21, 1'b0, PS_OFF, 1'b0, FM_SAT24, 1'b0, DS_RECIP, GT_ALWAYS);
-        rom_mul1 = mul(MA_KP, MB_PHASE_ERR);
+        rom_mul0 = mul(MA_RECIP, MB_NEWTON_U);
+      end
+      7'd25: begin
+        rom_acc0 = acc(OP_INTEG, OP_ZERO, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_NONE, 1'b0, FM_CLAMP, 1'b0, DS_INTEG, GT_TRACK);
+        rom_mul1 = mul(MA_HOLD_TERM, MB_HOLD_TERM);
       end
       7'd26: begin
-        rom_acc0 = acc(OP_INTEG, OP_ZERO, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_NONE, 1'b0, FM_CLAMP, 1'b1, DS_FREQ_WORD, GT_TRACK);
-        rom_mul0 = mul(MA_SN, MB_RECIP);
+        rom_acc1 = acc(OP_ZERO, OP_ZERO, CS_NONE, 1'b0, PS_RIGHT21, 1'b0, PS_OFF, 1'b0, FM_SAT24, 1'b0, DS_RECIP, GT_ALWAYS);
+      end
+      7'd27: begin
+        rom_acc1 = acc(OP_ZERO, OP_COV00, CS_NONE, 1'b1, PS_OFF, 1'b0, PS_NONE, 1'b0, FM_RAW, 1'b0, DS_NONE, GT_ALWAYS);
+        rom_mul1 = mul(MA_KP, MB_PHASE_ERR);
       end
       7'd28: begin
-        rom_acc0 = acc(OP_FREQ_WORD, OP_EST_F, CS_NONE, 1'b1, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT24, 1'b0, DS_INNOV, GT_ALWAYS);
-        rom_acc1 = acc(OP_TWO45, OP_ZERO, CS_NONE, 1'b0, PS_NONE, 1'b1, PS_OFF, 1'b0, FM_SAT24_SHR23, 1'b0, DS_NEWTON_U, GT_ALWAYS);
+        rom_mul0 = mul(MA_SN, MB_RECIP);
       end
       7'd29: begin
-        rom_acc0 = acc(OP_AVG_ACC, OP_FREQ_WORD, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_AVG_ACC, GT_TRACK);
+        rom_acc0 = acc(OP_INTEG, OP_ZERO, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_NONE, 1'b0, FM_CLAMP, 1'b1, DS_FREQ_WORD, GT_TRACK);
+        rom_alarm_eval = 1'b1;
       end
       7'd30: begin
-        rom_mul0 = mul(MA_RECIP, MB_NEWTON_U);
+        rom_acc1 = acc(OP_TWO45, OP_ZERO, CS_NONE, 1'b0, PS_NONE, 1'b1, PS_OFF, 1'b0, FM_SAT24_SHR23, 1'b0, DS_NEWTON_U, GT_ALWAYS);
       end
+      // v keeps 48 bits and is split like any other wide operand. A 24-bit
+      // innovation saturated at 2^23 FW units (0.03 ppm), so a reference far
+      // from nominal took thousands of updates to learn.
       7'd31: begin
-        rom_acc0 = acc(OP_ZERO, OP_AVG_ACC, CS_AVG_LOG, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_NEW_SAMPLE, GT_ALWAYS);
+        rom_acc0 = acc(OP_FREQ_WORD, OP_EST_F, CS_NONE, 1'b1, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_SPLIT, GT_ALWAYS);
       end
       7'd32: begin
+        rom_acc0 = acc(OP_AVG_ACC, OP_FREQ_WORD, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_AVG_ACC, GT_TRACK);
+        rom_mul0 = mul(MA_RECIP, MB_NEWTON_U);
+      end
+      7'd34: begin
+        rom_acc0 = acc(OP_ZERO, OP_AVG_ACC, CS_AVG_LOG, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_NEW_SAMPLE, GT_ALWAYS);
         rom_acc1 = acc(OP_ZERO, OP_ZERO, CS_NONE, 1'b0, PS_RIGHT21, 1'b0, PS_OFF, 1'b0, FM_SAT24, 1'b0, DS_RECIP, GT_ALWAYS);
       end
-      7'd33: begin
+      7'd36: begin
         rom_acc0 = acc(OP_HIST_SUM, OP_NEW_SAMPLE, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_OFF, 1'b0, FM_RAW, 1'b0, DS_HIST_SUM, GT_SAMPLE);
-      end
-      7'd34: begin
         rom_mul0 = mul(MA_SN, MB_RECIP);
       end
-      7'd36: begin
+      7'd38: begin
         rom_acc1 = acc(OP_TWO45, OP_ZERO, CS_NONE, 1'b0, PS_NONE, 1'b1, PS_OFF, 1'b0, FM_SAT24_SHR23, 1'b0, DS_NEWTON_U, GT_ALWAYS);
         rom_avg_commit = 1'b1;
       end
-      7'd38: begin
-        rom_mul0 = mul(MA_RECIP, MB_NEWTON_U);
-      end
       7'd40: begin
-        rom_acc1 = acc(OP_ZERO, OP_ZERO, CS_NONE, 1'b0, PS_RIGHT21, 1'b0, PS_OFF, 1'b0, FM_SAT24, 1'b0, DS_RECIP, GT_ALWAYS);
+        rom_mul0 = mul(MA_RECIP, MB_NEWTON_U);
         rom_snap_commit = 1'b1;
       end
       7'd42: begin
-        rom_mul0 = mul(MA_N0, MB_RECIP);
-        rom_mul1 = mul(MA_N1, MB_RECIP);
-      end
-      7'd43: begin
-        rom_mul0 = mul(MA_N2, MB_RECIP);
+        rom_acc1 = acc(OP_ZERO, OP_ZERO, CS_NONE, 1'b0, PS_RIGHT21, 1'b0, PS_OFF, 1'b0, FM_SAT24, 1'b0, DS_RECIP, GT_ALWAYS);
       end
+      // Gains K1 and K2
       7'd44: begin
-        rom_acc0 = acc(OP_ZERO, OP_ZERO, CS_NONE, 1'b0, PS_RIGHT21, 1'b0, PS_OFF, 1'b0, FM_SAT24, 1'b0, DS_K0, GT_ALWAYS);
-        rom_acc1 = acc(OP_ZERO, OP_ZERO, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_RIGHT21, 1'b0, FM_SAT24, 1'b0, DS_K1, GT_ALWAYS);
-      end
-      7'd45: begin
-        rom_acc0 = acc(OP_ZERO, OP_ZERO, CS_NONE, 1'b0, PS_RIGHT21, 1'b0, PS_OFF, 1'b0, FM_SAT24, 1'b0, DS_K2, GT_ALWAYS);
+        rom_mul0 = mul(MA_N1, MB_RECIP);
+        rom_mul1 = mul(MA_N2, MB_RECIP);
       end
       7'd46: begin
-        rom_mul0 = mul(MA_K0, MB_INNOV);
-        rom_mul1 = mul(MA_K1, MB_INNOV);
-      end
-      7'd47: begin
-        rom_mul0 = mul(MA_K2, MB_INNOV);
-        rom_mul1 = mul(MA_K0, MB_COV01_HIGH);
+        rom_acc0 = acc(OP_ZERO, OP_ZERO, CS_NONE, 1'b0, PS_RIGHT21, 1'b0, PS_OFF, 1'b0, FM_SAT24, 1'b0, DS_K1, GT_ALWAYS);
+        rom_acc1 = acc(OP_ZERO, OP_ZERO, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_RIGHT21, 1'b0, FM_SAT24, 1'b0, DS_K2, GT_ALWAYS);
       end
+      // Correction of f and d
       7'd48: begin
-        rom_acc0 = acc(OP_EST_P, OP_ZERO, CS_NONE, 1'b0, PS_RIGHT23, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_EST_P, GT_TRACK);
-        rom_acc1 = acc(OP_EST_F, OP_ZERO, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_RIGHT23, 1'b0, FM_SAT48, 1'b0, DS_EST_F, GT_TRACK);
-        rom_mul0 = mul(MA_K0, MB_COV11_HIGH);
-        rom_mul1 = mul(MA_K0, MB_COV12_HIGH);
+        rom_mul0 = mul(MA_K1, MB_SPLIT_HIGH);
+        rom_mul1 = mul(MA_K1, MB_SPLIT_LOW);
       end
       7'd49: begin
-        rom_acc0 = acc(OP_EST_D, OP_ZERO, CS_NONE, 1'b0, PS_RIGHT23, 1'b0, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_EST_D, GT_TRACK);
-        rom_acc1 = acc(OP_COV00, OP_ZERO, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_LEFT1, 1'b1, FM_SAT48, 1'b0, DS_COV00, GT_TRACK);
-        rom_mul0 = mul(MA_K1, MB_COV11_HIGH);
-        rom_mul1 = mul(MA_K1, MB_COV12_HIGH);
+        rom_mul0 = mul(MA_K2, MB_SPLIT_HIGH);
+        rom_mul1 = mul(MA_K2, MB_SPLIT_LOW);
       end
+      // The new P11 and P12 are written as K1 R and K2 R, which equal P11' R / S
+      // and P12' R / S for a measurement of f alone. K1 >= 0 because P11' >= 0,
+      // so the diagonal cannot lose its sign as P11' - K1 P11' did.
       7'd50: begin
-        rom_acc0 = acc(OP_COV01, OP_ZERO, CS_NONE, 1'b0, PS_LEFT1, 1'b1, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_COV01, GT_TRACK);
-        rom_acc1 = acc(OP_COV02, OP_ZERO, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_LEFT1, 1'b1, FM_SAT48, 1'b0, DS_COV02, GT_TRACK);
-        rom_mul0 = mul(MA_K2, MB_COV12_HIGH);
+        rom_acc0 = acc(OP_EST_F, OP_ZERO, CS_NONE, 1'b0, PS_LEFT1, 1'b0, PS_RIGHT22, 1'b0, FM_SAT48, 1'b0, DS_EST_F, GT_TRACK);
+        rom_mul0 = mul(MA_K1, MB_NOISE_HIGH);
+        rom_mul1 = mul(MA_K1, MB_NOISE_LOW);
       end
       7'd51: begin
-        rom_acc0 = acc(OP_COV11, OP_ZERO, CS_NONE, 1'b0, PS_LEFT1, 1'b1, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_COV11, GT_TRACK);
-        rom_acc1 = acc(OP_COV12, OP_ZERO, CS_NONE, 1'b0, PS_OFF, 1'b0, PS_LEFT1, 1'b1, FM_SAT48, 1'b0, DS_COV12, GT_TRACK);
+        rom_acc1 = acc(OP_EST_D, OP_ZERO, CS_NONE, 1'b0, PS_LEFT1, 1'b0, PS_RIGHT22, 1'b0, FM_SAT48, 1'b0, DS_EST_D, GT_TRACK);
+        rom_mul0 = mul(MA_K2, MB_NOISE_HIGH);
+        rom_mul1 = mul(MA_K2, MB_NOISE_LOW);
       end
       7'd52: begin
-        rom_acc0 = acc(OP_COV22, OP_ZERO, CS_NONE, 1'b0, PS_LEFT1, 1'b1, PS_OFF, 1'b0, FM_SAT48, 1'b0, DS_COV22, GT_TRACK);
+        rom_acc0 = acc(OP_ZERO, OP_ZERO, CS_NONE, 1'b0, PS_NONE, 1'b0, PS_RIGHT23, 1'b0, FM_DIAGONAL, 1'b0, DS_COV11, GT_TRACK);
+        rom_mul0 = mul(MA_K2, MB_COV12_HIGH);
+        rom_mul1 = mul(MA_K2, MB_COV12_LOW);
+      end
+      7'd53: begin
+        rom_acc1 = acc(OP_ZERO, OP_ZERO, CS_NONE, 1'b0, PS_NONE, 1'b0, PS_RIGHT23, 1'b0, FM_SAT48, 1'b0, DS_COV12, GT_TRACK);
+      end
+      7'd54: begin
+        rom_acc0 = acc(OP_COV22, OP_ZERO, CS_NONE, 1'b0, PS_LEFT1, 1'b1, PS_RIGHT22, 1'b1, FM_DIAGONAL, 1'b0, DS_COV22, GT_TRACK);
       end
       default: begin
       end
@@ -550,6 +583,7 @@
       acc1_ctl <= '0;
       norm_ctl <= '0;
       edge_load <= 1'b0;
+      block_check <= 1'b0;
       alarm_eval <= 1'b0;
       avg_commit <= 1'b0;
       snap_commit <= 1'b0;
@@ -563,6 +597,7 @@
       acc1_ctl <= lead_valid ? rom_acc1 : '0;
       norm_ctl <= lead_valid ? rom_norm : '0;
       edge_load <= lead_valid & rom_edge_load;
+      block_check <= lead_valid & rom_block_check;
       alarm_eval <= lead_valid & rom_alarm_eval;
       avg_commit <= lead_valid & rom_avg_commit;
       snap_commit <= lead_valid & rom_snap_commit;
@@ -720,14 +755,12 @@
       active_valid <= 1'b0;
       active_input <= '0;
       hold_update <= 1'b0;
-      clear_phase <= 1'b0;
       buildout_update <= 1'b0;
       hold_source <= 1'b0;
     end else if (!in_window && slot_cycle == 7'd1) begin
       active_valid <= primary_ok || secondary_ok;
       active_input <= primary_ok ? slot_cfg[7:4] : slot_cfg[11:8];
       hold_update <= normal_update && !(primary_ok || secondary_ok);
-      clear_phase <= normal_update && !(primary_ok || secondary_ok) && slot_mode == MODE_LOCK;
       buildout_update <= normal_update && (primary_ok || secondary_ok)
                          && (slot_mode != MODE_LOCK || !slot_stored_valid
                              || slot_stored_input != (primary_ok ? slot_cfg[7:4] : slot_cfg[11:8]));
diff -ruN a/rtl/troyes_dpll.sv b/rtl/troyes_dpll.sv
--- a/rtl/troyes_dpll.sv
+++ b/rtl/troyes_dpll.sv
@@ -145,8 +145,8 @@
   // Microinstruction
   logic [8:0]  mul0_ctl;
   logic [8:0]  mul1_ctl;
-  logic [35:0] acc0_ctl;
-  logic [35:0] acc1_ctl;
+  logic [36:0] acc0_ctl;
+  logic [36:0] acc1_ctl;
   logic [5:0]  norm_ctl;
   logic [4:0]  gains_load;
   logic [3:0]  state_load;
@@ -156,6 +156,7 @@
   logic [4:0]  est_store;
   logic        hist_store;
   logic        edge_load;
+  logic        block_check;
   logic        alarm_eval;
   logic        avg_commit;
   logic        snap_commit;
@@ -165,7 +166,6 @@
   logic        track_update;
   logic        hold_update;
   logic        buildout_update;
-  logic        clear_phase;
   logic        hold_source;
   logic [47:0] snap_ts;
   logic [15:0] snap_cnt;
@@ -310,6 +310,7 @@
     .est_store        (est_store),
     .hist_store       (hist_store),
     .edge_load        (edge_load),
+    .block_check      (block_check),
     .alarm_eval       (alarm_eval),
     .avg_commit       (avg_commit),
     .snap_commit      (snap_commit),
@@ -317,7 +318,6 @@
     .track_update     (track_update),
     .hold_update      (hold_update),
     .buildout_update  (buildout_update),
-    .clear_phase      (clear_phase),
     .hold_source      (hold_source),
     .snap_ts          (snap_ts),
     .snap_cnt         (snap_cnt),
@@ -350,6 +350,7 @@
     .est_store       (est_store),
     .hist_store      (hist_store),
     .edge_load       (edge_load),
+    .block_check     (block_check),
     .alarm_eval      (alarm_eval),
     .avg_commit      (avg_commit),
     .snap_commit     (snap_commit),
@@ -357,7 +358,6 @@
     .track_update    (track_update),
     .hold_update     (hold_update),
     .buildout_update (buildout_update),
-    .clear_phase     (clear_phase),
     .hold_source     (hold_source),
     .snap_ts         (snap_ts),
     .snap_cnt        (snap_cnt),
