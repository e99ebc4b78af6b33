// ==========================================================================
// opn_seq_decode.sv: beat counts, read set and command fields
// ==========================================================================

module opn_seq_decode
  import opn_pkg::*;
(
  input  logic [3:0]  func,
  input  logic [1:0]  sew,
  input  logic [2:0]  rm,
  input  logic [5:0]  shift,
  input  logic [4:0]  vd,
  input  logic [4:0]  vs1,
  input  logic [4:0]  vs2,
  input  logic        vs1_used,
  input  logic        widen,
  input  logic        same,
  input  logic        pair,
  input  logic        floating_point,
  input  logic        integer_narrowing,
  input  logic [1:0]  size_used,
  input  logic [7:0]  bank_map,
  input  logic [4:0]  round_mode,
  output logic [3:0]  dest_beats,
  output logic [3:0]  source_span,
  output logic [4:0]  read_span,
  output logic [3:0]  conflicts,
  output logic [4:0]  a_start,
  output logic [1:0]  a_length,
  output logic [4:0]  b_start,
  output logic [1:0]  b_length,
  output logic        b_read,
  output logic [4:0]  first_dest,
  output logic [3:0]  command_func,
  output logic [1:0]  command_sew,
  output logic [2:0]  command_rm,
  output logic [5:0]  command_shift,
  output logic        command_shift_vec
);

  // ------------------------------------------------------------------------
  // Beat counts
  // ------------------------------------------------------------------------
  logic [1:0] half_size;
  logic       bank_clash_even;
  logic       bank_clash_odd;
  logic [3:0] widen_pairs;

  assign half_size   = size_used - 2'd1;
  assign dest_beats  = 4'd1 << size_used;
  assign source_span = pair ? (4'd2 << size_used) : dest_beats;

  assign bank_clash_even = bank_map[1:0] == bank_map[3:2];
  assign bank_clash_odd  = bank_map[5:4] == bank_map[7:6];
  assign widen_pairs     = 4'd1 << half_size;

  always_comb begin
    conflicts = 4'd0;
    if (widen) begin
      case ({bank_clash_even, bank_clash_odd})
        2'b00:   conflicts = 4'd0;
        2'b11:   conflicts = widen_pairs << 1;
        default: conflicts = widen_pairs;
      endcase
    end
  end

  assign read_span = {1'b0, source_span} + {1'b0, conflicts};

  // ------------------------------------------------------------------------
  // Registers read
  // ------------------------------------------------------------------------
  // Lengths are log2 of the register count: operand a starts at vs2 and
  // operand b or the narrow operand at vs1.
  always_comb begin
    a_length = size_used;
    b_length = size_used;
    if (widen) begin
      a_length = half_size;
      b_length = half_size;
    end
    if (!widen && !same) begin
      a_length = size_used + 2'd1;
    end
  end

  assign a_start = vs2;
  assign b_start = vs1;
  assign b_read  = pair
                || vs1_used && (widen || same);

  assign first_dest = vd;

  // ------------------------------------------------------------------------
  // Command fields
  // ------------------------------------------------------------------------
  // Modes 6 and 7 take the ring's default, frm for FP and vxrm for the
  // integer narrowing functions.
  always_comb begin
    command_rm = rm;
    if (rm[2:1] == 2'b11) begin
      if (floating_point) begin
        command_rm = round_mode[2:0];
      end else if (integer_narrowing) begin
        command_rm = {1'b0, round_mode[4:3]};
      end
    end
  end

  assign command_func      = same ? FUNC_PASS : func;
  assign command_sew       = (sew == 2'd3) ? 2'd2 : sew;
  assign command_shift     = shift;
  assign command_shift_vec = pair;

endmodule
