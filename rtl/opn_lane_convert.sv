// ==========================================================================
// opn_lane_convert.sv: conversion pipeline of one lane
// ==========================================================================

module opn_lane_convert (
  input  logic        clk,
  input  logic [2:0]  kind,
  input  logic [3:0]  func,
  input  logic [1:0]  sew,
  input  logic [2:0]  rm,
  input  logic [5:0]  shift,
  input  logic        shift_vec,
  input  logic [63:0] a_word,
  input  logic [63:0] b_word,
  input  logic [63:0] shift_word,
  output logic [63:0] a_out,
  output logic [63:0] b_out
);

  import opn_pkg::*;

  // ------------------------------------------------------------------------
  // Decode
  // ------------------------------------------------------------------------
  logic narrow_kind;
  logic int_widen;
  logic fp_widen;
  logic int_narrow;
  logic fp_narrow;
  logic arithmetic;
  logic clip;
  logic fp16_format;
  logic bf16_format;

  assign narrow_kind = (kind == KIND_NARROW) || (kind == KIND_PAIR_WIDE);
  assign int_widen   = (kind == KIND_WIDEN) &&
                       (func == FUNC_WIDEN_SEXT || func == FUNC_WIDEN_ZEXT);
  assign fp_widen    = (kind == KIND_WIDEN) &&
                       (func == FUNC_WIDEN_FP16 || func == FUNC_WIDEN_BF16 ||
                        func == FUNC_WIDEN_FP32);
  assign int_narrow  = narrow_kind &&
                       (func == FUNC_NARROW_SRL || func == FUNC_NARROW_SRA ||
                        func == FUNC_NARROW_CLIPU || func == FUNC_NARROW_CLIP);
  assign fp_narrow   = narrow_kind &&
                       (func == FUNC_NARROW_FP16 || func == FUNC_NARROW_BF16 ||
                        func == FUNC_NARROW_FP32);
  assign arithmetic  = (func == FUNC_NARROW_SRA) || (func == FUNC_NARROW_CLIP);
  assign clip        = (func == FUNC_NARROW_CLIPU) || (func == FUNC_NARROW_CLIP);
  assign fp16_format = (func == FUNC_WIDEN_FP16) || (func == FUNC_NARROW_FP16);
  assign bf16_format = (func == FUNC_WIDEN_BF16) || (func == FUNC_NARROW_BF16);

  // ------------------------------------------------------------------------
  // Stage 1: narrowing shift and FP alignment
  // ------------------------------------------------------------------------
  // A same-width or widening word passes the integer shifter unshifted.
  logic [71:0] a_int_stage1;
  logic [71:0] b_int_stage1;
  logic [71:0] a_fp_stage1;
  logic [71:0] b_fp_stage1;
  logic [71:0] a_stage1_q;
  logic [71:0] b_stage1_q;
  logic        int_widen_q1;
  logic        fp_widen_q1;
  logic        int_narrow_q1;
  logic        fp_narrow_q1;
  logic [1:0]  sew_q1;
  logic        arithmetic_q1;
  logic        clip_q1;
  logic        sign_extend_q1;
  logic        fp16_format_q1;
  logic        bf16_format_q1;
  logic [2:0]  rm_q1;

  always_ff @(posedge clk) begin
    a_stage1_q     <= fp_narrow ? a_fp_stage1 : a_int_stage1;
    b_stage1_q     <= fp_narrow ? b_fp_stage1 : b_int_stage1;
    int_widen_q1   <= int_widen;
    fp_widen_q1    <= fp_widen;
    int_narrow_q1  <= int_narrow;
    fp_narrow_q1   <= fp_narrow;
    sew_q1         <= sew;
    arithmetic_q1  <= arithmetic;
    clip_q1        <= clip;
    sign_extend_q1 <= (func == FUNC_WIDEN_SEXT);
    fp16_format_q1 <= fp16_format;
    bf16_format_q1 <= bf16_format;
    rm_q1          <= rm;
  end

  // ------------------------------------------------------------------------
  // Stage 2: widening and rounding decisions
  // ------------------------------------------------------------------------
  logic [63:0] a_int_wide;
  logic [63:0] b_int_wide;
  logic [63:0] a_fp_wide;
  logic [63:0] b_fp_wide;
  logic [43:0] a_int_stage2;
  logic [43:0] b_int_stage2;
  logic [53:0] a_fp_stage2;
  logic [53:0] b_fp_stage2;
  logic [63:0] a_stage2_d;
  logic [63:0] b_stage2_d;
  logic [63:0] a_stage2_q;
  logic [63:0] b_stage2_q;
  logic        narrow_q2;
  logic        fp_narrow_q2;
  logic [1:0]  sew_q2;
  logic        arithmetic_q2;
  logic        fp16_format_q2;
  logic        bf16_format_q2;

  opn_int_widen u_a_int_widen (
    .half        (a_stage1_q[31:0]),
    .sew         (sew_q1),
    .sign_extend (sign_extend_q1),
    .wide        (a_int_wide)
  );

  opn_int_widen u_b_int_widen (
    .half        (b_stage1_q[31:0]),
    .sew         (sew_q1),
    .sign_extend (sign_extend_q1),
    .wide        (b_int_wide)
  );

  opn_fp_widen u_a_fp_widen (
    .half      (a_stage1_q[31:0]),
    .from_fp16 (fp16_format_q1),
    .from_bf16 (bf16_format_q1),
    .wide      (a_fp_wide)
  );

  opn_fp_widen u_b_fp_widen (
    .half      (b_stage1_q[31:0]),
    .from_fp16 (fp16_format_q1),
    .from_bf16 (bf16_format_q1),
    .wide      (b_fp_wide)
  );

  // Bits above a narrowing stage bundle are don't care
  always_comb begin
    a_stage2_d = a_stage1_q[63:0];
    b_stage2_d = b_stage1_q[63:0];

    if (int_widen_q1) begin
      a_stage2_d = a_int_wide;
      b_stage2_d = b_int_wide;
    end

    if (fp_widen_q1) begin
      a_stage2_d = a_fp_wide;
      b_stage2_d = b_fp_wide;
    end

    if (int_narrow_q1) begin
      a_stage2_d[43:0] = a_int_stage2;
      b_stage2_d[43:0] = b_int_stage2;
    end

    if (fp_narrow_q1) begin
      a_stage2_d[53:0] = a_fp_stage2;
      b_stage2_d[53:0] = b_fp_stage2;
    end
  end

  always_ff @(posedge clk) begin
    a_stage2_q     <= a_stage2_d;
    b_stage2_q     <= b_stage2_d;
    narrow_q2      <= int_narrow_q1 | fp_narrow_q1;
    fp_narrow_q2   <= fp_narrow_q1;
    sew_q2         <= sew_q1;
    arithmetic_q2  <= arithmetic_q1;
    fp16_format_q2 <= fp16_format_q1;
    bf16_format_q2 <= bf16_format_q1;
  end

  // ------------------------------------------------------------------------
  // Narrowing units
  // ------------------------------------------------------------------------
  logic [31:0] a_int_narrow;
  logic [31:0] b_int_narrow;
  logic [31:0] a_fp_narrow;
  logic [31:0] b_fp_narrow;

  opn_int_narrow u_a_int_narrow (
    .wide          (a_word),
    .amounts       (shift_word[31:0]),
    .shift         (shift),
    .shift_vec     (shift_vec),
    .enable        (int_narrow),
    .sew           (sew),
    .arithmetic    (arithmetic),
    .stage1_d      (a_int_stage1),
    .stage1_q      (a_stage1_q),
    .sew_q1        (sew_q1),
    .arithmetic_q1 (arithmetic_q1),
    .clip_q1       (clip_q1),
    .vxrm_q1       (rm_q1[1:0]),
    .stage2_d      (a_int_stage2),
    .stage2_q      (a_stage2_q[43:0]),
    .sew_q2        (sew_q2),
    .arithmetic_q2 (arithmetic_q2),
    .narrow        (a_int_narrow)
  );

  opn_int_narrow u_b_int_narrow (
    .wide          (b_word),
    .amounts       (shift_word[63:32]),
    .shift         (shift),
    .shift_vec     (shift_vec),
    .enable        (int_narrow),
    .sew           (sew),
    .arithmetic    (arithmetic),
    .stage1_d      (b_int_stage1),
    .stage1_q      (b_stage1_q),
    .sew_q1        (sew_q1),
    .arithmetic_q1 (arithmetic_q1),
    .clip_q1       (clip_q1),
    .vxrm_q1       (rm_q1[1:0]),
    .stage2_d      (b_int_stage2),
    .stage2_q      (b_stage2_q[43:0]),
    .sew_q2        (sew_q2),
    .arithmetic_q2 (arithmetic_q2),
    .narrow        (b_int_narrow)
  );

  opn_fp_narrow u_a_fp_narrow (
    .wide       (a_word),
    .to_fp16    (fp16_format),
    .to_bf16    (bf16_format),
    .stage1_d   (a_fp_stage1),
    .stage1_q   (a_stage1_q),
    .to_fp16_q1 (fp16_format_q1),
    .to_bf16_q1 (bf16_format_q1),
    .rm_q1      (rm_q1),
    .stage2_d   (a_fp_stage2),
    .stage2_q   (a_stage2_q[53:0]),
    .to_fp16_q2 (fp16_format_q2),
    .to_bf16_q2 (bf16_format_q2),
    .narrow     (a_fp_narrow)
  );

  opn_fp_narrow u_b_fp_narrow (
    .wide       (b_word),
    .to_fp16    (fp16_format),
    .to_bf16    (bf16_format),
    .stage1_d   (b_fp_stage1),
    .stage1_q   (b_stage1_q),
    .to_fp16_q1 (fp16_format_q1),
    .to_bf16_q1 (bf16_format_q1),
    .rm_q1      (rm_q1),
    .stage2_d   (b_fp_stage2),
    .stage2_q   (b_stage2_q[53:0]),
    .to_fp16_q2 (fp16_format_q2),
    .to_bf16_q2 (bf16_format_q2),
    .narrow     (b_fp_narrow)
  );

  // ------------------------------------------------------------------------
  // Outputs
  // ------------------------------------------------------------------------
  // A narrowing result takes its low word from a and its high word from b,
  // and operand b is zero.
  logic [31:0] a_narrow;
  logic [31:0] b_narrow;

  assign a_narrow = fp_narrow_q2 ? a_fp_narrow : a_int_narrow;
  assign b_narrow = fp_narrow_q2 ? b_fp_narrow : b_int_narrow;
  assign a_out    = narrow_q2 ? {b_narrow, a_narrow} : a_stage2_q;
  assign b_out    = narrow_q2 ? 64'b0 : b_stage2_q;

endmodule
