// ==========================================================================
// opn_conv_fp_align.sv: FP narrowing rebias, shift distance and sticky bit
// ==========================================================================

// The wide form serves FP64 to FP32 and FP32 to FP16 or BF16, the narrow
// form FP32 to FP16 or BF16 only. The fraction input is aligned to its top.
module opn_conv_fp_align #(
  parameter bit WIDE          = 1'b1,
  parameter int EXPONENT_BITS = WIDE ? 11 : 8,
  parameter int FRACTION_BITS = WIDE ? 52 : 23,
  parameter int FIELD_BITS    = WIDE ? 25 : 12,
  parameter int SHIFT_BITS    = WIDE ? 5 : 4
) (
  input  logic [EXPONENT_BITS-1:0] exponent,
  input  logic [FRACTION_BITS-1:0] fraction,
  input  logic                     to_fp16,
  input  logic                     to_bf16,
  output logic [FIELD_BITS-1:0]    field,
  output logic [SHIFT_BITS-1:0]    amount,
  output logic [7:0]               exponent_field,
  output logic                     sticky,
  output logic                     nan,
  output logic                     infinity,
  output logic                     overflow
);

  // ------------------------------------------------------------------------
  // Significand placement
  // ------------------------------------------------------------------------
  // The least significant kept bit of every format sits at KEPT_LSB, so
  // the rounding position is shared. Only the bits from the round position
  // up are passed on.
  localparam int PRECISION      = FIELD_BITS - 1;
  localparam int KEPT_LSB       = WIDE ? 29 : 16;
  localparam int PLACED_BITS    = KEPT_LSB + PRECISION;
  localparam int ROUND_POSITION = KEPT_LSB - 1;
  localparam int MAX_SHIFT      = (1 << SHIFT_BITS) - 1;

  logic                   to_fp32;
  logic [11:0]            biased;
  logic [FRACTION_BITS:0] significand;
  logic [PLACED_BITS-1:0] placed;

  assign to_fp32     = WIDE & !to_fp16 & !to_bf16;
  assign biased      = 12'(exponent);
  assign significand = {|exponent, fraction};

  if (WIDE) begin : g_wide_place
    always_comb begin
      if (to_fp16) begin
        placed = PLACED_BITS'(significand >> 13);
      end else if (to_bf16) begin
        placed = PLACED_BITS'(significand >> 16);
      end else begin
        placed = significand;
      end
    end
  end else begin : g_narrow_place
    assign placed = to_fp16 ? {significand, 3'b0} : {3'b0, significand};
  end

  assign field = placed[PLACED_BITS-1:ROUND_POSITION];

  // ------------------------------------------------------------------------
  // Special inputs and overflow
  // ------------------------------------------------------------------------
  logic all_ones;
  logic fraction_set;

  assign all_ones     = to_fp32 ? &biased[10:0] : &biased[7:0];
  assign fraction_set = to_fp32 ? |fraction : |fraction[FRACTION_BITS-1 -: 23];
  assign nan          = all_ones & fraction_set;
  assign infinity     = all_ones & !fraction_set;
  assign overflow     = !all_ones & ((to_fp16 & (biased >= 12'd143)) |
                                     (to_fp32 & (biased >= 12'd1151)));

  // ------------------------------------------------------------------------
  // Denormalizing shift distance
  // ------------------------------------------------------------------------
  // A result below the normal range is shifted right by 113 - exponent
  // (FP16) or 897 - exponent (FP32), at most by MAX_SHIFT, which already
  // moves the whole field out. BF16 keeps the exponent range.
  logic                  no_shift;
  logic                  full_shift;
  logic [SHIFT_BITS-1:0] distance;

  assign no_shift   = to_bf16 | (to_fp16 & (biased > 12'd112)) |
                      (to_fp32 & (biased > 12'd896));
  assign full_shift = (to_fp16 & (biased < 12'(113 - MAX_SHIFT))) |
                      (to_fp32 & (biased < 12'(897 - MAX_SHIFT)));
  assign distance   = SHIFT_BITS'(to_fp32 ? 897 : 113) - exponent[SHIFT_BITS-1:0];
  assign amount     = no_shift   ? '0 :
                      full_shift ? SHIFT_BITS'(MAX_SHIFT) : distance;

  // ------------------------------------------------------------------------
  // Sticky bit
  // ------------------------------------------------------------------------
  // Bits below the field only, the bits that the shift moves out of the
  // field are added in the next cycle
  assign sticky = |placed[ROUND_POSITION-1:0];

  // ------------------------------------------------------------------------
  // Exponent field
  // ------------------------------------------------------------------------
  // The rebias is taken modulo 256 (FP16 -112, FP32 -896). A shifted
  // result has a zero exponent field, and so has a BF16 subnormal because
  // its exponent passes unchanged.
  logic [7:0] rebiased;

  assign rebiased       = exponent[7:0] + (to_fp16 ? 8'd144 : to_fp32 ? 8'd128 : 8'd0);
  assign exponent_field = no_shift ? rebiased : 8'd0;

endmodule
