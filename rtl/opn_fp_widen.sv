// ==========================================================================
// opn_fp_widen.sv: FP16, BF16 and FP32 up-conversion
// ==========================================================================

module opn_fp_widen (
  input  logic [31:0] half,
  input  logic        from_fp16,
  input  logic        from_bf16,
  output logic [63:0] wide
);

  localparam logic [31:0] FP32_QNAN = 32'h7FC0_0000;
  localparam logic [63:0] FP64_QNAN = 64'h7FF8_0000_0000_0000;

  // ------------------------------------------------------------------------
  // Subnormal normalizers
  // ------------------------------------------------------------------------
  // The low normalizer serves the FP32 fraction and the low FP16 fraction,
  // which is placed at its top so that both see the same zero count. The
  // normalized fractions leave out the leading one.
  logic [22:0] low_fraction;
  logic [4:0]  low_zeros;
  logic [21:0] low_normal;
  logic [9:0]  high_fraction;
  logic [3:0]  high_zeros;
  logic [8:0]  high_normal;

  assign low_fraction = from_fp16 ? {half[9:0], 13'b0} : half[22:0];

  opn_conv_lzc #(
    .WIDTH (23)
  ) u_low_lzc (
    .value (low_fraction),
    .count (low_zeros)
  );

  assign low_normal = 22'(low_fraction << low_zeros);

  assign high_fraction = half[25:16];

  opn_conv_lzc #(
    .WIDTH (10)
  ) u_high_lzc (
    .value (high_fraction),
    .count (high_zeros)
  );

  assign high_normal = 9'(high_fraction << high_zeros);

  // ------------------------------------------------------------------------
  // FP16 element to FP32
  // ------------------------------------------------------------------------
  function automatic logic [31:0] fp16_to_fp32(
    input logic [15:0] value,
    input logic [3:0]  zeros,
    input logic [8:0]  normal
  );
    logic       sign;
    logic [4:0] exponent;
    logic [9:0] fraction;

    sign     = value[15];
    exponent = value[14:10];
    fraction = value[9:0];

    if (exponent == 5'h1F) begin
      fp16_to_fp32 = (fraction != 0) ? FP32_QNAN : {sign, 8'hFF, 23'b0};
    end else if (exponent != 0) begin
      fp16_to_fp32 = {sign, 8'(exponent) + 8'd112, fraction, 13'b0};
    end else if (fraction != 0) begin
      fp16_to_fp32 = {sign, 8'd112 - 8'(zeros), normal, 14'b0};
    end else begin
      fp16_to_fp32 = {sign, 31'b0};
    end
  endfunction

  // ------------------------------------------------------------------------
  // BF16 element to FP32
  // ------------------------------------------------------------------------
  // A BF16 subnormal is an FP32 subnormal of the same value.
  function automatic logic [31:0] bf16_to_fp32(
    input logic [15:0] value
  );
    if (value[14:7] == 8'hFF && value[6:0] != 0) begin
      bf16_to_fp32 = FP32_QNAN;
    end else begin
      bf16_to_fp32 = {value, 16'b0};
    end
  endfunction

  // ------------------------------------------------------------------------
  // FP32 to FP64
  // ------------------------------------------------------------------------
  logic [63:0] double_value;

  always_comb begin
    logic       sign;
    logic [7:0] exponent;
    logic [22:0] fraction;

    sign     = half[31];
    exponent = half[30:23];
    fraction = half[22:0];

    if (exponent == 8'hFF) begin
      double_value = (fraction != 0) ? FP64_QNAN : {sign, 11'h7FF, 52'b0};
    end else if (exponent != 0) begin
      double_value = {sign, 11'(exponent) + 11'd896, fraction, 29'b0};
    end else if (fraction != 0) begin
      double_value = {sign, 11'd896 - 11'(low_zeros), low_normal[21:0], 30'b0};
    end else begin
      double_value = {sign, 63'b0};
    end
  end

  // ------------------------------------------------------------------------
  // Result
  // ------------------------------------------------------------------------
  always_comb begin
    if (from_fp16) begin
      wide = {fp16_to_fp32(half[31:16], high_zeros, high_normal),
              fp16_to_fp32(half[15:0], low_zeros[3:0], low_normal[21:13])};
    end else if (from_bf16) begin
      wide = {bf16_to_fp32(half[31:16]), bf16_to_fp32(half[15:0])};
    end else begin
      wide = double_value;
    end
  end

endmodule
