// ============================================================================
// dpll_accumulator.sv - three-input saturating accumulator stage
// ============================================================================

module dpll_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  // Operand fields of ctl are decoded by the datapath
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [41:0] ctl,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [57:0] base_in,
  input  logic [57:0] second_in,
  input  logic [47:0] limit_ilim,
  input  logic [47:0] limit_fwlim,
  input  logic [57:0] limit_ilim_negated,
  input  logic [57:0] limit_fwlim_negated,
  input  logic [47:0] term0_in,
  input  logic [47:0] term1_in,
  output logic        valid,
  output logic [5:0]  dest,
  output logic [2:0]  gate,
  output logic [57:0] result,
  output logic [57:0] raw
);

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

  localparam logic [47:0] DIAGONAL_MAX = {1'b0, {47{1'b1}}};

  logic [57:0] base;
  logic [57:0] addend_x;
  logic        carry_x;
  logic [57:0] addend_y;
  logic        carry_y;
  logic [2:0]  format;
  logic [47:0] limit;
  logic [57:0] limit_negated;
  logic        floor_zero;
  logic        keep_sum;

  // Each multiplier's products take their own set of shifts, so each term
  // has an alignment mux of its own, narrower than one for every shift.
  function automatic logic [57:0] align_term0(input logic [47:0] product, input logic [5:0] shift);
    logic [57:0] value;
    value = {{10{product[47]}}, product};
    case (shift)
      PS_NONE:          align_term0 = value;
      PS_LEFT1:         align_term0 = value << 1;
      PS_LEFT2:         align_term0 = value << 2;
      PS_LEFT8:         align_term0 = value << 8;
      PS_LEFT9:         align_term0 = value << 9;
      PS_LEFT11:        align_term0 = value << 11;
      PS_LEFT23:        align_term0 = value << 23;
      PS_LOW7_LEFT25:   align_term0 = {26'd0, product[6:0], 25'd0};
      PS_LOW9_LEFT23:   align_term0 = {26'd0, product[8:0], 23'd0};
      PS_LOW12_LEFT12:  align_term0 = {34'd0, product[11:0], 12'd0};
      PS_LOW17_LEFT15:  align_term0 = {26'd0, product[16:0], 15'd0};
      PS_LOW21_LEFT3:   align_term0 = {34'd0, product[20:0], 3'd0};
      PS_LOW45_LEFT3:   align_term0 = {10'd0, product[44:0], 3'd0};
      PS_RIGHT7:        align_term0 = $signed(value) >>> 7;
      PS_RIGHT8:        align_term0 = $signed(value) >>> 8;
      PS_RIGHT9:        align_term0 = $signed(value) >>> 9;
      PS_RIGHT12:       align_term0 = $signed(value) >>> 12;
      PS_RIGHT16:       align_term0 = $signed(value) >>> 16;
      PS_RIGHT17:       align_term0 = $signed(value) >>> 17;
      PS_RIGHT20:       align_term0 = $signed(value) >>> 20;
      PS_RIGHT21:       align_term0 = $signed(value) >>> 21;
      PS_RIGHT24:       align_term0 = $signed(value) >>> 24;
      PS_RIGHT45:       align_term0 = $signed(value) >>> 45;
      PS_RIGHT21_LOW24: align_term0 = {34'd0, product[44:21]};
      default:          align_term0 = '0;
    endcase
  endfunction

  function automatic logic [57:0] align_term1(input logic [47:0] product, input logic [5:0] shift);
    logic [57:0] value;
    value = {{10{product[47]}}, product};
    case (shift)
      PS_NONE:          align_term1 = value;
      PS_LEFT2:         align_term1 = value << 2;
      PS_LEFT3:         align_term1 = value << 3;
      PS_LOW12_LEFT12:  align_term1 = {34'd0, product[11:0], 12'd0};
      PS_LOW21_LEFT3:   align_term1 = {34'd0, product[20:0], 3'd0};
      PS_LOW22_LEFT2:   align_term1 = {34'd0, product[21:0], 2'd0};
      PS_LOW22_LEFT26:  align_term1 = {10'd0, product[21:0], 26'd0};
      PS_LOW23_LEFT1:   align_term1 = {34'd0, product[22:0], 1'd0};
      PS_LOW32:         align_term1 = {26'd0, product[31:0]};
      PS_RIGHT12:       align_term1 = $signed(value) >>> 12;
      PS_RIGHT15:       align_term1 = $signed(value) >>> 15;
      PS_RIGHT20:       align_term1 = $signed(value) >>> 20;
      PS_RIGHT21:       align_term1 = $signed(value) >>> 21;
      PS_RIGHT22:       align_term1 = $signed(value) >>> 22;
      PS_RIGHT23:       align_term1 = $signed(value) >>> 23;
      PS_RIGHT24:       align_term1 = $signed(value) >>> 24;
      PS_RIGHT30:       align_term1 = $signed(value) >>> 30;
      PS_RIGHT31:       align_term1 = $signed(value) >>> 31;
      PS_RIGHT32:       align_term1 = $signed(value) >>> 32;
      PS_RIGHT35:       align_term1 = $signed(value) >>> 35;
      PS_RIGHT40:       align_term1 = $signed(value) >>> 40;
      PS_RIGHT44:       align_term1 = $signed(value) >>> 44;
      PS_RIGHT11_LOW24: align_term1 = {34'd0, product[34:11]};
      PS_RIGHT20_LOW24: align_term1 = {34'd0, product[43:20]};
      PS_RIGHT8_LOW32:  align_term1 = {26'd0, product[39:8]};
      default:          align_term1 = '0;
    endcase
  endfunction

  // Parallel-prefix adder
  // The three sums of the accumulate stage are written out as prefix trees,
  // whose depth grows with the log of the width, to keep them in one cycle.
  function automatic logic [57:0] prefix_add(input logic [57:0] x, input logic [57:0] y, input logic carry_in);
    logic [57:0] group_generate;
    logic [57:0] group_propagate;
    group_generate = x & y;
    group_generate[0] = group_generate[0] | ((x[0] ^ y[0]) & carry_in);
    group_propagate = x ^ y;
    for (int step = 1; step < 58; step = step * 2) begin
      group_generate = group_generate | (group_propagate & (group_generate << step));
      group_propagate = group_propagate & (group_propagate << step);
    end
    prefix_add = (x ^ y) ^ {group_generate[56:0], carry_in};
  endfunction

  // ==========================================================================
  // Operand select and term alignment
  // ==========================================================================

  logic        use_term0;
  logic        term0_negate;
  logic        term1_negate;
  logic [57:0] second_value;
  logic [57:0] term0_value;
  logic [57:0] term1_value;
  logic [47:0] limit_value;
  logic        diagonal;

  assign use_term0 = ctl[18:13] != PS_OFF;
  assign term0_negate = ctl[19];
  assign term1_negate = ctl[26] & (ctl[25:20] != PS_OFF);

  // The products come from the X2 adders in this cycle. Their shift and
  // complement are taken here, so the accumulate stage starts from registers.
  assign second_value = ctl[12] ? ~second_in : second_in;
  assign term0_value = align_term0(term0_in, ctl[18:13]) ^ {58{term0_negate}};
  assign term1_value = align_term1(term1_in, ctl[25:20]) ^ {58{term1_negate}};

  // A limit is read at operand select like any other operand, so it must be
  // loaded before the row that clamps against it issues.
  assign limit_value = ctl[30] ? limit_fwlim : limit_ilim;

  // The diagonal's format is a clamp to 0 and 2^47 - 1, decoded here into
  // the clamp's bounds. The accumulate stage then keeps the result formats
  // of the frozen design and no level is added to its result mux.
  assign diagonal = ctl[29:27] == FM_DIAGONAL;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= ctl[41];
    end
  end

  always_ff @(posedge clk) begin
    base          <= base_in;
    addend_x      <= use_term0 ? term0_value : second_value;
    carry_x       <= use_term0 ? term0_negate : ctl[12];
    addend_y      <= term1_value;
    carry_y       <= term1_negate;
    format        <= diagonal ? FM_CLAMP : ctl[29:27];
    limit         <= diagonal ? DIAGONAL_MAX : limit_value;
    limit_negated <= diagonal ? '0 : (ctl[30] ? limit_fwlim_negated : limit_ilim_negated);
    floor_zero    <= diagonal;
    dest          <= ctl[36:31];
    gate          <= ctl[39:37];
    keep_sum      <= ctl[40];
  end

  // ==========================================================================
  // Accumulate stage
  // ==========================================================================

  logic [57:0] save_sum;
  logic [57:0] save_carry;
  logic [57:0] total;
  logic [57:0] limit_wide;
  logic [57:0] floor_wide;
  logic [57:0] over_sum;
  logic [57:0] over_carry;
  logic [57:0] under_sum;
  logic [57:0] under_carry;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [57:0] over_total;
  logic [57:0] under_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        above_limit;
  logic        below_limit;
  logic [56:23] zero_step;
  logic [56:23] ones_step;
  logic        in_range48;
  logic        in_range24;
  logic        in_range_shr23;
  logic        in_range_wrap;

  // The complement carries enter at bit 0 of the carry vector and of the adder
  assign save_sum = base ^ addend_x ^ addend_y;
  assign save_carry = {(base[56:0] & addend_x[56:0]) | (base[56:0] & addend_y[56:0]) | (addend_x[56:0] & addend_y[56:0]), carry_x};
  assign total = prefix_add(save_sum, save_carry, carry_y);

  // Limit comparisons beside the sum
  // The lower bound of the diagonal's clamp is 0, taken from a register so
  // that it reaches the compressor ahead of the save vectors.
  assign limit_wide = {10'd0, limit};
  assign floor_wide = floor_zero ? '0 : limit_wide;
  assign over_sum = save_sum ^ save_carry ^ ~limit_wide;
  assign over_carry = {(save_sum[56:0] & save_carry[56:0]) | (save_sum[56:0] & ~limit_wide[56:0]) | (save_carry[56:0] & ~limit_wide[56:0]), 1'b0};
  assign under_sum = save_sum ^ save_carry ^ floor_wide;
  assign under_carry = {(save_sum[56:0] & save_carry[56:0]) | (save_sum[56:0] & floor_wide[56:0]) | (save_carry[56:0] & floor_wide[56:0]), 1'b0};
  assign over_total = prefix_add(over_sum, over_carry, carry_y);
  assign under_total = prefix_add(under_sum, under_carry, carry_y);
  assign above_limit = ~over_total[57];
  assign below_limit = under_total[57];

  // Saturation ranges beside the sum
  // A field of the sum is all zeros (all ones) exactly when its lowest bit
  // is, and each bit above follows from the save vectors without a carry of
  // its own. The checks then wait for one sum bit rather than the whole field.
  assign zero_step = (save_sum[57:24] ^ save_carry[57:24]) ~^ (save_sum[56:23] | save_carry[56:23]);
  assign ones_step = (save_sum[57:24] ^ save_carry[57:24]) ^ (save_sum[56:23] & save_carry[56:23]);
  assign in_range48 = total[47] ? &ones_step[56:47] : &zero_step[56:47];
  assign in_range24 = total[23] ? &ones_step[56:23] : &zero_step[56:23];
  assign in_range_shr23 = total[46] ? &ones_step[56:46] : &zero_step[56:46];
  assign in_range_wrap = total[23] ? &ones_step[46:23] : &zero_step[46:23];

  // Result format
  always_comb begin
    case (format)
      FM_SAT48: begin
        if (!in_range48) begin
          result = total[57] ? {{11{1'b1}}, 47'd0} : {11'd0, {47{1'b1}}};
        end else begin
          result = total;
        end
      end
      FM_SAT24: begin
        if (!in_range24) begin
          result = total[57] ? {{35{1'b1}}, 23'd0} : {35'd0, {23{1'b1}}};
        end else begin
          result = total;
        end
      end
      FM_SAT24_SHR23: begin
        if (!in_range_shr23) begin
          result = total[57] ? {{35{1'b1}}, 23'd0} : {35'd0, {23{1'b1}}};
        end else begin
          result = {{35{total[46]}}, total[45:23]};
        end
      end
      FM_WRAP_SAT24: begin
        if (!in_range_wrap) begin
          result = total[47] ? {{35{1'b1}}, 23'd0} : {35'd0, {23{1'b1}}};
        end else begin
          result = {{35{total[47]}}, total[22:0]};
        end
      end
      FM_RAW: begin
        result = total;
      end
      FM_CLAMP: begin
        if (above_limit) begin
          result = limit_wide;
        end else if (below_limit) begin
          result = limit_negated;
        end else begin
          result = total;
        end
      end
      default: begin
        result = total;
      end
    endcase
  end

  // Running sum for chained operations
  // A row that keeps the sum writes its result to a register only, so that a
  // sum can wait across rows that need the accumulator for other work.
  always_ff @(posedge clk) begin
    if (valid && !keep_sum) begin
      raw <= total;
    end
  end

endmodule
