// ==========================================================================
// opn_fp_narrow.sv: FP32 to FP16 or BF16, FP64 to FP32
// ==========================================================================

// The two stage registers are held by the lane, which shares them with the
// other conversions. The low element path also serves FP64 to FP32.
module opn_fp_narrow (
  // Alignment, first cycle
  input  logic [63:0] wide,
  input  logic        to_fp16,
  input  logic        to_bf16,
  output logic [71:0] stage1_d,

  // Shift and rounding decision, second cycle
  input  logic [71:0] stage1_q,
  input  logic        to_fp16_q1,
  input  logic        to_bf16_q1,
  input  logic [2:0]  rm_q1,
  output logic [53:0] stage2_d,

  // Increment and special values, third cycle
  input  logic [53:0] stage2_q,
  input  logic        to_fp16_q2,
  input  logic        to_bf16_q2,
  output logic [31:0] narrow
);

  // ------------------------------------------------------------------------
  // Element fields
  // ------------------------------------------------------------------------
  logic        to_fp32;
  logic        low_sign;
  logic [10:0] low_exponent;
  logic [51:0] low_fraction;

  assign to_fp32      = !to_fp16 & !to_bf16;
  assign low_sign     = to_fp32 ? wide[63] : wide[31];
  assign low_exponent = to_fp32 ? wide[62:52] : {3'b0, wide[30:23]};
  assign low_fraction = to_fp32 ? wide[51:0] : {wide[22:0], 29'b0};

  // ------------------------------------------------------------------------
  // Alignment
  // ------------------------------------------------------------------------
  logic [24:0] low_field;
  logic [4:0]  low_amount;
  logic [7:0]  low_exponent_field;
  logic        low_sticky;
  logic        low_nan;
  logic        low_infinity;
  logic        low_overflow;
  logic [11:0] high_field;
  logic [3:0]  high_amount;
  logic [7:0]  high_exponent_field;
  logic        high_sticky;
  logic        high_nan;
  logic        high_infinity;
  logic        high_overflow;

  opn_conv_fp_align #(
    .WIDE (1'b1)
  ) u_low_align (
    .exponent       (low_exponent),
    .fraction       (low_fraction),
    .to_fp16        (to_fp16),
    .to_bf16        (to_bf16),
    .field          (low_field),
    .amount         (low_amount),
    .exponent_field (low_exponent_field),
    .sticky         (low_sticky),
    .nan            (low_nan),
    .infinity       (low_infinity),
    .overflow       (low_overflow)
  );

  opn_conv_fp_align #(
    .WIDE (1'b0)
  ) u_high_align (
    .exponent       (wide[62:55]),
    .fraction       (wide[54:32]),
    .to_fp16        (to_fp16),
    .to_bf16        (to_bf16),
    .field          (high_field),
    .amount         (high_amount),
    .exponent_field (high_exponent_field),
    .sticky         (high_sticky),
    .nan            (high_nan),
    .infinity       (high_infinity),
    .overflow       (high_overflow)
  );

  assign stage1_d = {high_overflow, high_infinity, high_nan, wide[63], high_sticky,
                     high_exponent_field, high_amount, high_field,
                     low_overflow, low_infinity, low_nan, low_sign, low_sticky,
                     low_exponent_field, low_amount, low_field};

  // ------------------------------------------------------------------------
  // Shift and rounding decision
  // ------------------------------------------------------------------------
  logic [30:0] low_packed;
  logic        low_increment;
  logic [1:0]  low_special;
  logic        low_sign_out;
  logic [14:0] high_packed;
  logic        high_increment;
  logic [1:0]  high_special;
  logic        high_sign_out;

  opn_conv_fp_round #(
    .WIDE (1'b1)
  ) u_low_round (
    .field          (stage1_q[24:0]),
    .amount         (stage1_q[29:25]),
    .exponent_field (stage1_q[37:30]),
    .sticky         (stage1_q[38]),
    .sign           (stage1_q[39]),
    .nan            (stage1_q[40]),
    .infinity       (stage1_q[41]),
    .overflow       (stage1_q[42]),
    .to_fp16        (to_fp16_q1),
    .to_bf16        (to_bf16_q1),
    .rm             (rm_q1),
    .packed_value   (low_packed),
    .increment      (low_increment),
    .special        (low_special),
    .sign_out       (low_sign_out)
  );

  opn_conv_fp_round #(
    .WIDE (1'b0)
  ) u_high_round (
    .field          (stage1_q[54:43]),
    .amount         (stage1_q[58:55]),
    .exponent_field (stage1_q[66:59]),
    .sticky         (stage1_q[67]),
    .sign           (stage1_q[68]),
    .nan            (stage1_q[69]),
    .infinity       (stage1_q[70]),
    .overflow       (stage1_q[71]),
    .to_fp16        (to_fp16_q1),
    .to_bf16        (to_bf16_q1),
    .rm             (rm_q1),
    .packed_value   (high_packed),
    .increment      (high_increment),
    .special        (high_special),
    .sign_out       (high_sign_out)
  );

  assign stage2_d = {high_sign_out, high_special, high_increment, high_packed,
                     low_sign_out, low_special, low_increment, low_packed};

  // ------------------------------------------------------------------------
  // Increment and special values
  // ------------------------------------------------------------------------
  logic [31:0] low_result;
  logic [15:0] high_result;

  opn_conv_fp_result #(
    .WIDE (1'b1)
  ) u_low_result (
    .packed_value (stage2_q[30:0]),
    .increment    (stage2_q[31]),
    .special      (stage2_q[33:32]),
    .sign         (stage2_q[34]),
    .to_fp16      (to_fp16_q2),
    .to_bf16      (to_bf16_q2),
    .result       (low_result)
  );

  opn_conv_fp_result #(
    .WIDE (1'b0)
  ) u_high_result (
    .packed_value (stage2_q[49:35]),
    .increment    (stage2_q[50]),
    .special      (stage2_q[52:51]),
    .sign         (stage2_q[53]),
    .to_fp16      (to_fp16_q2),
    .to_bf16      (to_bf16_q2),
    .result       (high_result)
  );

  assign narrow = (to_fp16_q2 || to_bf16_q2) ? {high_result, low_result[15:0]} : low_result;

endmodule
