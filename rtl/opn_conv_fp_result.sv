// ==========================================================================
// opn_conv_fp_result.sv: FP narrowing increment and special values
// ==========================================================================

// The packed exponent and fraction are incremented as one integer, so a
// carry out of the fraction steps the exponent and a carry out of the
// largest finite value gives infinity.
module opn_conv_fp_result #(
  parameter bit WIDE        = 1'b1,
  parameter int PACKED_BITS = WIDE ? 31 : 15
) (
  input  logic [PACKED_BITS-1:0] packed_value,
  input  logic                   increment,
  input  logic [1:0]             special,
  input  logic                   sign,
  input  logic                   to_fp16,
  input  logic                   to_bf16,
  output logic [PACKED_BITS:0]   result
);

  localparam logic [1:0] SPECIAL_NAN      = 2'd1;
  localparam logic [1:0] SPECIAL_INFINITY = 2'd2;
  localparam logic [1:0] SPECIAL_LARGEST  = 2'd3;

  logic [PACKED_BITS-1:0] rounded;
  logic [PACKED_BITS-1:0] quiet_nan;
  logic [PACKED_BITS-1:0] infinite;
  logic [PACKED_BITS-1:0] largest;
  logic [PACKED_BITS-1:0] value;

  assign rounded = packed_value + PACKED_BITS'(increment);

  // ------------------------------------------------------------------------
  // Special values
  // ------------------------------------------------------------------------
  always_comb begin
    if (to_fp16) begin
      quiet_nan = PACKED_BITS'(15'h7E00);
      infinite  = PACKED_BITS'(15'h7C00);
      largest   = PACKED_BITS'(15'h7BFF);
    end else if (to_bf16 || !WIDE) begin
      quiet_nan = PACKED_BITS'(15'h7FC0);
      infinite  = PACKED_BITS'(15'h7F80);
      largest   = PACKED_BITS'(15'h7F7F);
    end else begin
      quiet_nan = PACKED_BITS'(31'h7FC0_0000);
      infinite  = PACKED_BITS'(31'h7F80_0000);
      largest   = PACKED_BITS'(31'h7F7F_FFFF);
    end

    case (special)
      SPECIAL_NAN:      value = quiet_nan;
      SPECIAL_INFINITY: value = infinite;
      SPECIAL_LARGEST:  value = largest;
      default:          value = rounded;
    endcase
  end

  if (WIDE) begin : g_wide_result
    assign result = (to_fp16 || to_bf16) ? {16'b0, sign, value[14:0]} : {sign, value};
  end else begin : g_narrow_result
    assign result = {sign, value};
  end

endmodule
