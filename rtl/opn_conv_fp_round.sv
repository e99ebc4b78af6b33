// ==========================================================================
// opn_conv_fp_round.sv: FP narrowing shift and rounding decision
// ==========================================================================

module opn_conv_fp_round #(
  parameter bit WIDE        = 1'b1,
  parameter int FIELD_BITS  = WIDE ? 25 : 12,
  parameter int SHIFT_BITS  = WIDE ? 5 : 4,
  parameter int PACKED_BITS = WIDE ? 31 : 15
) (
  input  logic [FIELD_BITS-1:0]  field,
  input  logic [SHIFT_BITS-1:0]  amount,
  input  logic [7:0]             exponent_field,
  input  logic                   sticky,
  input  logic                   sign,
  input  logic                   nan,
  input  logic                   infinity,
  input  logic                   overflow,
  input  logic                   to_fp16,
  input  logic                   to_bf16,
  input  logic [2:0]             rm,
  output logic [PACKED_BITS-1:0] packed_value,
  output logic                   increment,
  output logic [1:0]             special,
  output logic                   sign_out
);

  localparam logic [2:0] RM_RTZ = 3'd1;
  localparam logic [2:0] RM_RDN = 3'd2;
  localparam logic [2:0] RM_RUP = 3'd3;
  localparam logic [2:0] RM_RMM = 3'd4;
  localparam logic [2:0] RM_ROD = 3'd5;

  localparam logic [1:0] SPECIAL_NONE     = 2'd0;
  localparam logic [1:0] SPECIAL_NAN      = 2'd1;
  localparam logic [1:0] SPECIAL_INFINITY = 2'd2;
  localparam logic [1:0] SPECIAL_LARGEST  = 2'd3;

  // ------------------------------------------------------------------------
  // Denormalizing shift
  // ------------------------------------------------------------------------
  // upper[0] is the round bit, the rest are the kept fraction bits below
  // the widest format's leading one.
  logic [FIELD_BITS-2:0] upper;
  logic [FIELD_BITS-3:0] kept;
  logic                  round_bit;
  logic [FIELD_BITS-1:0] shifted_out;
  logic                  sticky_all;

  assign upper     = (FIELD_BITS-1)'(field >> amount);
  assign round_bit = upper[0];
  assign kept      = upper[FIELD_BITS-2:1];

  for (genvar j = 0; j < FIELD_BITS; j++) begin : g_shifted_out
    assign shifted_out[j] = field[j] & (SHIFT_BITS'(j) < amount);
  end

  assign sticky_all = sticky | |shifted_out;

  // ------------------------------------------------------------------------
  // Packed exponent and fraction
  // ------------------------------------------------------------------------
  logic [PACKED_BITS-1:0] truncated;

  if (WIDE) begin : g_wide_pack
    always_comb begin
      truncated = '0;
      if (to_fp16) begin
        truncated[14:0] = {exponent_field[4:0], kept[9:0]};
      end else if (to_bf16) begin
        truncated[14:0] = {exponent_field, kept[6:0]};
      end else begin
        truncated = {exponent_field, kept[22:0]};
      end
    end
  end else begin : g_narrow_pack
    // Idle under FP64 to FP32
    assign truncated = to_fp16 ? {exponent_field[4:0], kept[9:0]} :
                       to_bf16 ? {exponent_field, kept[6:0]} : '0;
  end

  // ------------------------------------------------------------------------
  // Rounding decision
  // ------------------------------------------------------------------------
  // Round-to-odd never increments, it sets the kept LSB when inexact.
  logic inexact;
  logic to_infinity;

  assign inexact = round_bit | sticky_all;

  always_comb begin
    case (rm)
      RM_RTZ:  increment = 1'b0;
      RM_RDN:  increment = sign & inexact;
      RM_RUP:  increment = !sign & inexact;
      RM_RMM:  increment = round_bit;
      RM_ROD:  increment = 1'b0;
      default: increment = round_bit & (sticky_all | truncated[0]);
    endcase

    case (rm)
      RM_RTZ:  to_infinity = 1'b0;
      RM_RDN:  to_infinity = sign;
      RM_RUP:  to_infinity = !sign;
      RM_ROD:  to_infinity = 1'b0;
      default: to_infinity = 1'b1;
    endcase

    packed_value = truncated;
    if (rm == RM_ROD) begin
      packed_value[0] = truncated[0] | inexact;
    end
  end

  // ------------------------------------------------------------------------
  // Special results
  // ------------------------------------------------------------------------
  always_comb begin
    if (nan) begin
      special = SPECIAL_NAN;
    end else if (infinity || (overflow && to_infinity)) begin
      special = SPECIAL_INFINITY;
    end else if (overflow) begin
      special = SPECIAL_LARGEST;
    end else begin
      special = SPECIAL_NONE;
    end
  end

  assign sign_out = sign & !nan;

endmodule
