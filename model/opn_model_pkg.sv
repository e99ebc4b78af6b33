// ==========================================================================
// opn_model_pkg.sv: reference model of conversions and beat timing
// ==========================================================================

package opn_model_pkg;

  import opn_pkg::*;

  // ------------------------------------------------------------------------
  // Operation classes and decoded operation
  // ------------------------------------------------------------------------
  typedef enum logic [1:0] {
    CLASS_SAME   = 2'd0,
    CLASS_WIDEN  = 2'd1,
    CLASS_NARROW = 2'd2,
    CLASS_PAIR   = 2'd3
  } op_class_t;

  typedef struct packed {
    op_class_t  op_class;
    logic [3:0] func;
    logic [1:0] sew;
    logic [2:0] rm;
    logic       shift_vec;
    logic [5:0] shift;
    logic [3:0] registers;
    logic [4:0] vd;
    logic [4:0] vs1;
    logic [4:0] vs2;
    logic       vs1_used;
  } operation_t;

  // FP rounding modes, round-to-odd included
  localparam logic [2:0] MODE_RNE = 3'd0;
  localparam logic [2:0] MODE_RTZ = 3'd1;
  localparam logic [2:0] MODE_RDN = 3'd2;
  localparam logic [2:0] MODE_RUP = 3'd3;
  localparam logic [2:0] MODE_RMM = 3'd4;
  localparam logic [2:0] MODE_ROD = 3'd5;

  // Fixed-point rounding modes
  localparam logic [2:0] VXRM_RNU = 3'd0;
  localparam logic [2:0] VXRM_RNE = 3'd1;
  localparam logic [2:0] VXRM_RDN = 3'd2;
  localparam logic [2:0] VXRM_ROD = 3'd3;

  // ------------------------------------------------------------------------
  // Decode
  // ------------------------------------------------------------------------
  function automatic logic is_fp_narrow(input logic [3:0] func);
    return func == FUNC_NARROW_FP16 || func == FUNC_NARROW_BF16 || func == FUNC_NARROW_FP32;
  endfunction

  function automatic logic is_fixed_point(input logic [3:0] func);
    return func == FUNC_NARROW_CLIPU || func == FUNC_NARROW_CLIP;
  endfunction

  function automatic logic is_int_narrow(input logic [3:0] func);
    return func >= FUNC_NARROW_SRL && func <= FUNC_NARROW_CLIP;
  endfunction

  function automatic operation_t decode(input logic [95:0] op_data);
    operation_t op;
    int         size;

    op.func      = op_data[3:0];
    op.sew       = op_data[5:4] == 2'd3 ? 2'd2 : op_data[5:4];
    op.rm        = op_data[8:6];
    op.shift_vec = op_data[9];
    op.shift     = op_data[15:10];
    op.vd        = op_data[22:18];
    op.vs1       = op_data[27:23];
    op.vs2       = op_data[32:28];
    op.vs1_used  = op_data[33];
    size         = 1 << op_data[17:16];

    if (op.func > FUNC_NARROW_FP32) begin
      op.func = FUNC_PASS;
    end

    if (op.func == FUNC_PASS) begin
      op.op_class = CLASS_SAME;
    end else if (op.func <= FUNC_WIDEN_FP32) begin
      op.op_class = CLASS_WIDEN;
    end else if (is_int_narrow(op.func) && op.shift_vec) begin
      op.op_class = CLASS_PAIR;
    end else begin
      op.op_class = CLASS_NARROW;
    end

    if (op.op_class == CLASS_WIDEN && size < 2) begin
      size = 2;
    end
    if ((op.op_class == CLASS_NARROW || op.op_class == CLASS_PAIR) && size > 4) begin
      size = 4;
    end
    op.registers = 4'(size);
    return op;
  endfunction

  // Rounding mode resolved at acceptance from the ROUND_MODE register
  function automatic logic [2:0] resolve_mode(input operation_t op, input logic [7:0] round_mode);
    if (is_fixed_point(op.func)) begin
      return op.rm >= 3'd6 ? {1'b0, round_mode[4:3]} : op.rm;
    end
    if (is_fp_narrow(op.func)) begin
      return op.rm >= 3'd6 ? round_mode[2:0] : op.rm;
    end
    return 3'd0;
  endfunction

  function automatic logic uses_mode(input operation_t op);
    return is_fixed_point(op.func) || is_fp_narrow(op.func);
  endfunction

  function automatic int sew_bits(input logic [1:0] sew);
    return sew == 2'd0 ? 8 : (sew == 2'd1 ? 16 : 32);
  endfunction

  // ------------------------------------------------------------------------
  // Source beats
  // ------------------------------------------------------------------------
  function automatic int source_beats(input operation_t op);
    case (op.op_class)
      CLASS_WIDEN: return int'(op.registers) / 2;
      CLASS_PAIR:  return 2 * int'(op.registers);
      default:     return int'(op.registers);
    endcase
  endfunction

  // Cycle of source beat k, counted from the first source beat
  function automatic int source_offset(input operation_t op, input int k);
    return op.op_class == CLASS_WIDEN ? 2 * k : k;
  endfunction

  // Last cycle that the pattern holds, the free cycle of widening included
  function automatic int last_source_offset(input operation_t op);
    return op.op_class == CLASS_WIDEN ? int'(op.registers) - 1 : source_beats(op) - 1;
  endfunction

  // Register of operand a in source beat k, or -1 when none is read
  function automatic int source_register_a(input operation_t op, input int k);
    case (op.op_class)
      CLASS_NARROW: return (int'(op.vs2) + 2 * k) % 32;
      CLASS_PAIR:   return k % 2 == 0 ? (int'(op.vs2) + k) % 32 : (int'(op.vs1) + k / 2) % 32;
      default:      return (int'(op.vs2) + k) % 32;
    endcase
  endfunction

  // Register of operand b in source beat k, or -1 when none is read
  function automatic int source_register_b(input operation_t op, input int k);
    case (op.op_class)
      CLASS_NARROW: return (int'(op.vs2) + 2 * k + 1) % 32;
      CLASS_PAIR:   return k % 2 == 0 ? (int'(op.vs2) + k + 1) % 32 : -1;
      default:      return op.vs1_used ? (int'(op.vs1) + k) % 32 : -1;
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // Bank map and destination timing
  // ------------------------------------------------------------------------
  function automatic logic map_legal(input logic [7:0] bank_map);
    int count;
    for (int bank = 0; bank < 4; bank++) begin
      count = 0;
      for (int slot = 0; slot < 4; slot++) begin
        if (int'(bank_map[2*slot +: 2]) == bank) begin
          count++;
        end
      end
      if (count > 2) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int map_even_conflict(input logic [7:0] bank_map);
    return bank_map[1:0] == bank_map[3:2] ? 1 : 0;
  endfunction

  function automatic int map_odd_conflict(input logic [7:0] bank_map);
    return bank_map[5:4] == bank_map[7:6] ? 1 : 0;
  endfunction

  // Cycle of destination beat k, counted from the first source beat
  function automatic int dest_offset(input operation_t op, input int k, input logic [7:0] bank_map);
    int e;
    int o;
    int c;

    e = map_even_conflict(bank_map);
    o = map_odd_conflict(bank_map);
    c = 2 + e + o;
    case (op.op_class)
      CLASS_WIDEN: return k % 2 == 0 ? 12 + (k / 2) * c + e : 13 + (k / 2) * c + e + o;
      CLASS_PAIR:  return 2 * k + 13;
      default:     return k + 12;
    endcase
  endfunction

  // Last read cycle of the operation, counted from the first source beat
  function automatic int last_read_offset(input operation_t op, input logic [7:0] bank_map);
    int c;

    c = 2 + map_even_conflict(bank_map) + map_odd_conflict(bank_map);
    case (op.op_class)
      CLASS_WIDEN: return 6 + c * int'(op.registers) / 2;
      CLASS_PAIR:  return 2 * int'(op.registers) + 6;
      default:     return int'(op.registers) + 6;
    endcase
  endfunction

  function automatic int conflict_cycles(input operation_t op, input logic [7:0] bank_map);
    if (op.op_class != CLASS_WIDEN) begin
      return 0;
    end
    return (map_even_conflict(bank_map) + map_odd_conflict(bank_map)) * int'(op.registers) / 2;
  endfunction

  // Source beat whose wide data destination beat k carries
  function automatic int dest_source_beat(input operation_t op, input int k);
    case (op.op_class)
      CLASS_WIDEN: return k / 2;
      CLASS_PAIR:  return 2 * k;
      default:     return k;
    endcase
  endfunction

  // Element latency in cycles with the reset bank map
  function automatic int element_latency(input operation_t op, input int k, input logic narrow_operand);
    case (op.op_class)
      CLASS_WIDEN: return k % 2 == 0 ? 12 : 13;
      CLASS_PAIR:  return narrow_operand ? 12 : 13;
      default:     return 12;
    endcase
  endfunction

  // ------------------------------------------------------------------------
  // FP formats
  // ------------------------------------------------------------------------
  function automatic logic [63:0] fp_pack(input logic sign, input int biased, input logic [63:0] mantissa,
                                          input int exp_bits, input int man_bits);
    return (64'(sign) << (exp_bits + man_bits)) | (64'(biased) << man_bits) | mantissa;
  endfunction

  function automatic logic [63:0] fp_canonical_nan(input int exp_bits, input int man_bits);
    return fp_pack(1'b0, (1 << exp_bits) - 1, 64'd1 << (man_bits - 1), exp_bits, man_bits);
  endfunction

  function automatic logic [63:0] fp_infinity(input logic sign, input int exp_bits, input int man_bits);
    return fp_pack(sign, (1 << exp_bits) - 1, 64'd0, exp_bits, man_bits);
  endfunction

  function automatic logic [63:0] fp_max_finite(input logic sign, input int exp_bits, input int man_bits);
    return fp_pack(sign, (1 << exp_bits) - 2, (64'd1 << man_bits) - 64'd1, exp_bits, man_bits);
  endfunction

  // ------------------------------------------------------------------------
  // FP up-conversion, exact
  // ------------------------------------------------------------------------
  function automatic logic [63:0] fp_widen(input logic [63:0] value, input int in_exp, input int in_man,
                                           input int out_exp, input int out_man);
    int          in_bias;
    int          out_bias;
    int          exponent;
    int          lead;
    logic        sign;
    logic [63:0] mantissa;
    logic [63:0] significand;

    in_bias  = (1 << (in_exp - 1)) - 1;
    out_bias = (1 << (out_exp - 1)) - 1;
    sign     = value[in_exp + in_man];
    exponent = int'((value >> in_man) & ((64'd1 << in_exp) - 64'd1));
    mantissa = value & ((64'd1 << in_man) - 64'd1);

    // specials
    if (exponent == (1 << in_exp) - 1) begin
      return mantissa != 64'd0 ? fp_canonical_nan(out_exp, out_man) : fp_infinity(sign, out_exp, out_man);
    end
    if (exponent == 0 && mantissa == 64'd0) begin
      return fp_pack(sign, 0, 64'd0, out_exp, out_man);
    end

    // normalise
    if (exponent == 0) begin
      significand = mantissa;
      lead = 1 - in_bias;
      while (significand[in_man] == 1'b0) begin
        significand = significand << 1;
        lead--;
      end
    end else begin
      significand = mantissa | (64'd1 << in_man);
      lead = exponent - in_bias;
    end
    significand = significand << (out_man - in_man);

    if (lead >= 1 - out_bias) begin
      return fp_pack(sign, lead + out_bias, significand & ((64'd1 << out_man) - 64'd1), out_exp, out_man);
    end
    return fp_pack(sign, 0, significand >> (1 - out_bias - lead), out_exp, out_man);
  endfunction

  // ------------------------------------------------------------------------
  // FP down-conversion with rounding
  // ------------------------------------------------------------------------
  function automatic logic [63:0] fp_narrow(input logic [63:0] value, input int in_exp, input int in_man,
                                            input int out_exp, input int out_man, input logic [2:0] mode);
    int          in_bias;
    int          out_bias;
    int          exponent;
    int          lead;
    int          target;
    int          drop;
    logic        sign;
    logic        round_bit;
    logic        sticky;
    logic        increment;
    logic [63:0] mantissa;
    logic [63:0] significand;
    logic [63:0] kept;

    in_bias  = (1 << (in_exp - 1)) - 1;
    out_bias = (1 << (out_exp - 1)) - 1;
    sign     = value[in_exp + in_man];
    exponent = int'((value >> in_man) & ((64'd1 << in_exp) - 64'd1));
    mantissa = value & ((64'd1 << in_man) - 64'd1);

    // specials
    if (exponent == (1 << in_exp) - 1) begin
      return mantissa != 64'd0 ? fp_canonical_nan(out_exp, out_man) : fp_infinity(sign, out_exp, out_man);
    end
    if (exponent == 0 && mantissa == 64'd0) begin
      return fp_pack(sign, 0, 64'd0, out_exp, out_man);
    end

    // normalise
    if (exponent == 0) begin
      significand = mantissa;
      lead = 1 - in_bias;
      while (significand[in_man] == 1'b0) begin
        significand = significand << 1;
        lead--;
      end
    end else begin
      significand = mantissa | (64'd1 << in_man);
      lead = exponent - in_bias;
    end

    // quantum of the result, subnormal range included
    target = lead < 1 - out_bias ? 1 - out_bias : lead;
    drop   = in_man - out_man + target - lead;
    if (drop > 62) begin
      kept      = 64'd0;
      round_bit = 1'b0;
      sticky    = 1'b1;
    end else begin
      kept      = significand >> drop;
      round_bit = significand[drop - 1];
      sticky    = (significand & ((64'd1 << (drop - 1)) - 64'd1)) != 64'd0;
    end

    case (mode)
      MODE_RNE: increment = round_bit & (sticky | kept[0]);
      MODE_RDN: increment = sign & (round_bit | sticky);
      MODE_RUP: increment = !sign & (round_bit | sticky);
      MODE_RMM: increment = round_bit;
      default:  increment = 1'b0;
    endcase
    if (mode == MODE_ROD) begin
      kept[0] = kept[0] | round_bit | sticky;
    end
    kept = kept + 64'(increment);
    if (kept == (64'd1 << (out_man + 1))) begin
      kept = kept >> 1;
      target++;
    end

    // overflow
    if (target > out_bias) begin
      case (mode)
        MODE_RNE, MODE_RMM: return fp_infinity(sign, out_exp, out_man);
        MODE_RDN:           return sign ? fp_infinity(sign, out_exp, out_man) : fp_max_finite(sign, out_exp, out_man);
        MODE_RUP:           return sign ? fp_max_finite(sign, out_exp, out_man) : fp_infinity(sign, out_exp, out_man);
        default:            return fp_max_finite(sign, out_exp, out_man);
      endcase
    end

    if (kept[out_man]) begin
      return fp_pack(sign, target + out_bias, kept & ((64'd1 << out_man) - 64'd1), out_exp, out_man);
    end
    return fp_pack(sign, 0, kept, out_exp, out_man);
  endfunction

  // ------------------------------------------------------------------------
  // Integer narrowing of one element
  // ------------------------------------------------------------------------
  function automatic logic [31:0] narrow_int(input logic [3:0] func, input int sew, input logic [2:0] vxrm,
                                             input logic [63:0] element, input int shift);
    int                  width;
    logic                signed_op;
    logic                increment;
    logic signed [66:0]  value;
    logic signed [66:0]  result;
    logic signed [66:0]  low_mask;
    logic signed [66:0]  max_value;
    logic signed [66:0]  min_value;

    width     = 2 * sew;
    signed_op = func == FUNC_NARROW_SRA || func == FUNC_NARROW_CLIP;
    value     = 67'(element);
    if (width < 64) begin
      value = value & ((67'sd1 <<< width) - 67'sd1);
    end
    if (signed_op && value[width - 1]) begin
      value = value | (~67'sd0 <<< width);
    end
    result = value >>> shift;

    // rounding increment
    increment = 1'b0;
    if (shift > 0) begin
      low_mask = (67'sd1 <<< (shift - 1)) - 67'sd1;
      case (vxrm)
        VXRM_RNU: increment = value[shift - 1];
        VXRM_RNE: increment = value[shift - 1] & (((value & low_mask) != 67'sd0) | value[shift]);
        VXRM_ROD: increment = !value[shift] & ((value & ((67'sd1 <<< shift) - 67'sd1)) != 67'sd0);
        default:  increment = 1'b0;
      endcase
    end

    case (func)
      FUNC_NARROW_CLIPU: begin
        result = result + 67'(increment);
        max_value = (67'sd1 <<< sew) - 67'sd1;
        if (result > max_value) begin
          result = max_value;
        end
      end
      FUNC_NARROW_CLIP: begin
        result = result + 67'(increment);
        max_value = (67'sd1 <<< (sew - 1)) - 67'sd1;
        min_value = -(67'sd1 <<< (sew - 1));
        if (result > max_value) begin
          result = max_value;
        end
        if (result < min_value) begin
          result = min_value;
        end
      end
      default: begin
      end
    endcase

    return 32'(result) & ((32'd1 << sew) - 32'd1);
  endfunction

  // ------------------------------------------------------------------------
  // Word conversions
  // ------------------------------------------------------------------------
  // One 32-bit half of a source lane to a 64-bit destination lane
  function automatic logic [63:0] widen_half(input logic [3:0] func, input logic [1:0] sew, input logic [31:0] half);
    logic [63:0] result;
    int          width;

    result = 64'd0;
    width  = sew_bits(sew);
    case (func)
      FUNC_WIDEN_SEXT, FUNC_WIDEN_ZEXT: begin
        for (int j = 0; j < 32 / width; j++) begin
          logic [63:0] element;
          element = 64'(half >> (j * width)) & ((64'd1 << width) - 64'd1);
          if (func == FUNC_WIDEN_SEXT && element[width - 1]) begin
            element = element | (~64'd0 << width);
          end
          element = element & ((64'd1 << (2 * width)) - 64'd1);
          result  = result | (element << (2 * width * j));
        end
      end
      FUNC_WIDEN_FP16: begin
        result[31:0]  = 32'(fp_widen(64'(half[15:0]), 5, 10, 8, 23));
        result[63:32] = 32'(fp_widen(64'(half[31:16]), 5, 10, 8, 23));
      end
      FUNC_WIDEN_BF16: begin
        result[31:0]  = 32'(fp_widen(64'(half[15:0]), 8, 7, 8, 23));
        result[63:32] = 32'(fp_widen(64'(half[31:16]), 8, 7, 8, 23));
      end
      FUNC_WIDEN_FP32: begin
        result = fp_widen(64'(half), 8, 23, 11, 52);
      end
      default: begin
      end
    endcase
    return result;
  endfunction

  // One 64-bit wide lane to a 32-bit half of a destination lane; shifts
  // holds the narrow operand elements at the same positions
  function automatic logic [31:0] narrow_word(input logic [3:0] func, input logic [1:0] sew, input logic [2:0] mode,
                                              input logic shift_vec, input logic [5:0] shift,
                                              input logic [63:0] wide, input logic [31:0] shifts);
    logic [31:0] result;
    logic [63:0] element;
    int          width;
    int          amount;

    result = 32'd0;
    width  = sew_bits(sew);
    case (func)
      FUNC_NARROW_SRL, FUNC_NARROW_SRA, FUNC_NARROW_CLIPU, FUNC_NARROW_CLIP: begin
        for (int j = 0; j < 32 / width; j++) begin
          element = (wide >> (2 * width * j)) & ((64'd1 << (2 * width)) - 64'd1);
          amount  = shift_vec ? int'(shifts >> (width * j)) : int'(shift);
          amount  = amount & (2 * width - 1);
          result  = result | (narrow_int(func, width, mode, element, amount) << (width * j));
        end
      end
      FUNC_NARROW_FP16: begin
        result[15:0]  = 16'(fp_narrow(64'(wide[31:0]), 8, 23, 5, 10, mode));
        result[31:16] = 16'(fp_narrow(64'(wide[63:32]), 8, 23, 5, 10, mode));
      end
      FUNC_NARROW_BF16: begin
        result[15:0]  = 16'(fp_narrow(64'(wide[31:0]), 8, 23, 8, 7, mode));
        result[31:16] = 16'(fp_narrow(64'(wide[63:32]), 8, 23, 8, 7, mode));
      end
      FUNC_NARROW_FP32: begin
        result = 32'(fp_narrow(wide, 11, 52, 8, 23, mode));
      end
      default: begin
      end
    endcase
    return result;
  endfunction

  // ------------------------------------------------------------------------
  // Element movement of whole registers
  // ------------------------------------------------------------------------
  // Even or odd destination register of one widened source register
  function automatic logic [511:0] widen_register(input logic [3:0] func, input logic [1:0] sew,
                                                  input logic [511:0] source, input logic odd);
    logic [511:0] result;
    int           lane;

    for (int d = 0; d < 8; d++) begin
      lane = d / 2 + (odd ? 4 : 0);
      result[64*d +: 64] = widen_half(func, sew, source[64*lane + 32*(d%2) +: 32]);
    end
    return result;
  endfunction

  // Narrow register r from wide registers 2r (low) and 2r+1 (high)
  function automatic logic [511:0] narrow_register(input operation_t op, input logic [2:0] mode,
                                                   input logic [511:0] wide_low, input logic [511:0] wide_high,
                                                   input logic [511:0] narrow);
    logic [511:0] result;
    logic [511:0] wide;
    logic         shift_vec;

    shift_vec = op.op_class == CLASS_PAIR;
    for (int d = 0; d < 8; d++) begin
      wide = d < 4 ? wide_low : wide_high;
      result[64*d +: 32] = narrow_word(op.func, op.sew, mode, shift_vec, op.shift,
                                       wide[64*((2*d) % 8) +: 64], narrow[64*d +: 32]);
      result[64*d+32 +: 32] = narrow_word(op.func, op.sew, mode, shift_vec, op.shift,
                                          wide[64*((2*d+1) % 8) +: 64], narrow[64*d+32 +: 32]);
    end
    return result;
  endfunction

  // Destination beat k; main_a and main_b are the operands of source beat
  // dest_source_beat(op, k), narrow the operand a of the beat after it
  function automatic logic [1023:0] destination_beat(input operation_t op, input logic [2:0] mode, input int k,
                                                     input logic [511:0] main_a, input logic [511:0] main_b,
                                                     input logic [511:0] narrow);
    logic [511:0] a;
    logic [511:0] b;

    case (op.op_class)
      CLASS_WIDEN: begin
        a = widen_register(op.func, op.sew, main_a, k[0]);
        b = widen_register(op.func, op.sew, main_b, k[0]);
      end
      CLASS_SAME: begin
        a = main_a;
        b = main_b;
      end
      default: begin
        a = narrow_register(op, mode, main_a, main_b, narrow);
        b = '0;
      end
    endcase
    return {b, a};
  endfunction

endpackage
