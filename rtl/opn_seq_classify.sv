// ==========================================================================
// opn_seq_classify.sv: operation class and register group size
// ==========================================================================

module opn_seq_classify
  import opn_pkg::*;
(
  input  logic [3:0]  func,
  input  logic        shift_vec,
  input  logic [1:0]  size,
  output logic        widen,
  output logic        same,
  output logic        narrow,
  output logic        pair,
  output logic        floating_point,
  output logic        integer_narrowing,
  output logic [1:0]  size_used
);

  logic narrowing;

  assign integer_narrowing = (func >= FUNC_NARROW_SRL) && (func <= FUNC_NARROW_CLIP);
  assign narrowing         = (func >= FUNC_NARROW_SRL) && (func <= FUNC_NARROW_FP32);
  assign floating_point    = (func >= FUNC_WIDEN_FP16) && (func <= FUNC_WIDEN_FP32)
                           || (func >= FUNC_NARROW_FP16) && (func <= FUNC_NARROW_FP32);

  assign widen  = (func >= FUNC_WIDEN_SEXT) && (func <= FUNC_WIDEN_FP32);
  assign pair   = integer_narrowing && shift_vec;
  assign narrow = narrowing && !pair;
  assign same   = !widen && !narrowing;

  // Widening with size 0 still writes two registers, and narrowing with
  // size 3 writes four.
  always_comb begin
    size_used = size;
    if (widen && (size == 2'd0)) begin
      size_used = 2'd1;
    end
    if (narrowing && (size == 2'd3)) begin
      size_used = 2'd2;
    end
  end

endmodule
