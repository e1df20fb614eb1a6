// ============================================================================
// dpll_accumulator.sv - three-input saturating accumulator stage
// ============================================================================

module dpll_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  // Operand fields of ctl are decoded by the datapath
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0] ctl,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [57:0] base_in,
  input  logic [57:0] second_in,
  input  logic [47:0] limit_ilim,
  input  logic [47:0] limit_fwlim,
  input  logic [47:0] term0_in,
  input  logic [47:0] term1_in,
  output logic        valid,
  output logic [4:0]  dest,
  output logic [1:0]  gate,
  output logic [57:0] result,
  output logic [57:0] raw
);

  // Product term shifts
  localparam logic [3:0] PS_OFF     = 4'd0;
  localparam logic [3:0] PS_NONE    = 4'd1;
  localparam logic [3:0] PS_LEFT1   = 4'd2;
  localparam logic [3:0] PS_LEFT8   = 4'd3;
  localparam logic [3:0] PS_LEFT9   = 4'd4;
  localparam logic [3:0] PS_LEFT23  = 4'd5;
  localparam logic [3:0] PS_RIGHT9  = 4'd6;
  localparam logic [3:0] PS_RIGHT21 = 4'd7;
  localparam logic [3:0] PS_RIGHT23 = 4'd8;
  localparam logic [3:0] PS_RIGHT32 = 4'd9;

  // Result formats
  localparam logic [2:0] FM_RAW         = 3'd0;
  localparam logic [2:0] FM_SAT48       = 3'd1;
  localparam logic [2:0] FM_SAT24       = 3'd2;
  localparam logic [2:0] FM_SAT24_SHR23 = 3'd3;
  localparam logic [2:0] FM_WRAP_SAT24  = 3'd4;
  localparam logic [2:0] FM_CLAMP       = 3'd5;

  logic [57:0] base;
  logic [57:0] second;
  logic        second_negate;
  logic [3:0]  term0_shift;
  logic        term0_negate;
  logic [3:0]  term1_shift;
  logic        term1_negate;
  logic [2:0]  format;
  logic        limit_select;

  function automatic logic [57:0] shift_term(input logic [47:0] product, input logic [3:0] shift);
    logic [57:0] value;
    value = {{10{product[47]}}, product};
    case (shift)
      PS_NONE:    shift_term = value;
      PS_LEFT1:   shift_term = value << 1;
      PS_LEFT8:   shift_term = value << 8;
      PS_LEFT9:   shift_term = value << 9;
      PS_LEFT23:  shift_term = value << 23;
      PS_RIGHT9:  shift_term = $signed(value) >>> 9;
      PS_RIGHT21: shift_term = $signed(value) >>> 21;
      PS_RIGHT23: shift_term = $signed(value) >>> 23;
      PS_RIGHT32: shift_term = $signed(value) >>> 32;
      default:    shift_term = '0;
    endcase
  endfunction

  // Operand select stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
    end else begin
      valid <= ctl[35];
    end
  end

  always_ff @(posedge clk) begin
    base          <= base_in;
    second        <= ctl[13] ? ~second_in : second_in;
    second_negate <= ctl[13];
    term0_shift   <= ctl[17:14];
    term0_negate  <= ctl[18];
    term1_shift   <= ctl[22:19];
    term1_negate  <= ctl[23] & (ctl[22:19] != PS_OFF);
    format        <= ctl[26:24];
    limit_select  <= ctl[27];
    dest          <= ctl[32:28];
    gate          <= ctl[34:33];
  end

  // ==========================================================================
  // Accumulate stage
  // ==========================================================================

  logic        use_term0;
  logic [57:0] addend_x;
  logic        carry_x;
  logic [57:0] addend_y;
  logic [57:0] save_sum;
  logic [57:0] save_carry;
  logic [57:0] total;
  logic [57:0] limit;
  logic [57:0] limit_negated;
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

  assign use_term0 = term0_shift != PS_OFF;
  assign addend_x = use_term0 ? (shift_term(term0_in, term0_shift) ^ {58{term0_negate}}) : second;
  assign carry_x = use_term0 ? term0_negate : second_negate;
  assign addend_y = shift_term(term1_in, term1_shift) ^ {58{term1_negate}};

  // The complement carries enter at bit 0 of the carry vector and of the adder
  assign save_sum = base ^ addend_x ^ addend_y;
  assign save_carry = {(base[56:0] & addend_x[56:0]) | (base[56:0] & addend_y[56:0]) | (addend_x[56:0] & addend_y[56:0]), carry_x};
  assign total = save_sum + save_carry + {57'd0, term1_negate};

  // Limit comparisons beside the sum
  assign limit = {{10{1'b0}}, limit_select ? limit_fwlim : limit_ilim};
  assign limit_negated = ~limit + 58'd1;
  assign over_sum = save_sum ^ save_carry ^ ~limit;
  assign over_carry = {(save_sum[56:0] & save_carry[56:0]) | (save_sum[56:0] & ~limit[56:0]) | (save_carry[56:0] & ~limit[56:0]), 1'b0};
  assign under_sum = save_sum ^ save_carry ^ limit;
  assign under_carry = {(save_sum[56:0] & save_carry[56:0]) | (save_sum[56:0] & limit[56:0]) | (save_carry[56:0] & limit[56:0]), 1'b0};
  assign over_total = over_sum + over_carry + {57'd0, term1_negate};
  assign under_total = under_sum + under_carry + {57'd0, term1_negate};
  assign above_limit = ~over_total[57];
  assign below_limit = under_total[57];

  // Result format
  always_comb begin
    case (format)
      FM_SAT48: begin
        if (total[57:47] != {11{total[57]}}) begin
          result = total[57] ? {{11{1'b1}}, 47'd0} : {11'd0, {47{1'b1}}};
        end else begin
          result = total;
        end
      end
      FM_SAT24: begin
        if (total[57:23] != {35{total[57]}}) begin
          result = total[57] ? {{35{1'b1}}, 23'd0} : {35'd0, {23{1'b1}}};
        end else begin
          result = total;
        end
      end
      FM_SAT24_SHR23: begin
        if (total[57:46] != {12{total[57]}}) begin
          result = total[57] ? {{35{1'b1}}, 23'd0} : {35'd0, {23{1'b1}}};
        end else begin
          result = {{35{total[46]}}, total[45:23]};
        end
      end
      FM_WRAP_SAT24: begin
        if (total[47:23] != {25{total[47]}}) begin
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
          result = limit;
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
  always_ff @(posedge clk) begin
    if (valid) begin
      raw <= total;
    end
  end

endmodule
