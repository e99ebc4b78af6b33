// ==========================================================================
// opn_sequencer.sv: operation acceptance and beat commands
// ==========================================================================

module opn_sequencer
  import opn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        op_valid,
  input  logic [33:0] op_data,
  output logic        op_ready,
  input  logic        fma_credit,

  input  logic        config_valid,
  input  logic        config_update,
  input  logic [7:0]  config_bank_map,
  input  logic [4:0]  config_round_mode,
  output logic        core_ready,
  output logic [3:0]  conflict_stall,
  output logic        plan_mismatch,

  input  logic        pairs_released,
  input  logic [3:0]  status_conflict,
  output logic        seq_valid [4],
  output command_t    seq_command [4],
  output logic [7:0]  pair_bank_map [4],

  output logic        source_planned,
  output logic        capture_valid,
  output logic [2:0]  capture_kind
);

  // ------------------------------------------------------------------------
  // Held operation
  // ------------------------------------------------------------------------
  logic [33:0] held_op;
  logic        widen;
  logic        same;
  logic        narrow;
  logic        pair;
  logic        floating_point;
  logic        integer_narrowing;
  logic [1:0]  size_used;
  logic        accepted;
  logic        group;
  logic [7:0]  bank_map;
  logic        reads_done;
  logic        credits_free;
  logic        credit_returned;
  logic        hazard_free;

  logic [3:0]  dest_beats;
  logic [3:0]  source_span;
  logic [4:0]  read_span;
  logic [3:0]  conflicts;
  logic [4:0]  a_start;
  logic [1:0]  a_length;
  logic [4:0]  b_start;
  logic [1:0]  b_length;
  logic        b_read;
  logic [4:0]  first_dest;
  logic [3:0]  command_func;
  logic [1:0]  command_sew;
  logic [2:0]  command_rm;
  logic [5:0]  command_shift;
  logic        command_shift_vec;

  logic        plan_widen;
  logic        plan_same;
  logic        plan_narrow;
  logic        plan_pair;
  logic [3:0]  plan_dest_beats;
  logic [3:0]  plan_source_span;
  logic [4:0]  plan_read_span;
  logic [3:0]  plan_conflicts;
  logic [3:0]  plan_func;
  logic [1:0]  plan_sew;
  logic [2:0]  plan_rm;
  logic [5:0]  plan_shift;
  logic        plan_shift_vec;

  opn_seq_accept u_accept (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .op_valid               (op_valid),
    .op_data                (op_data),
    .op_ready               (op_ready),
    .held_op                (held_op),
    .held_widen             (widen),
    .held_same              (same),
    .held_narrow            (narrow),
    .held_pair              (pair),
    .held_floating_point    (floating_point),
    .held_integer_narrowing (integer_narrowing),
    .held_size_used         (size_used),
    .accepted               (accepted),
    .source_span            (plan_source_span),
    .read_span              (plan_read_span),
    .credits_free           (credits_free),
    .hazard_free            (hazard_free),
    .config_valid           (config_valid),
    .config_update          (config_update),
    .config_bank_map        (config_bank_map),
    .pairs_released         (pairs_released),
    .group                  (group),
    .bank_map               (bank_map),
    .pair_bank_map          (pair_bank_map),
    .reads_done             (reads_done)
  );

  // The held operation is decoded for the check. In the cycle of acceptance
  // the result is registered, and the plan update in the next cycle starts
  // from that copy.
  opn_seq_decode u_decode (
    .func              (held_op[3:0]),
    .sew               (held_op[5:4]),
    .rm                (held_op[8:6]),
    .shift             (held_op[15:10]),
    .vd                (held_op[22:18]),
    .vs1               (held_op[27:23]),
    .vs2               (held_op[32:28]),
    .vs1_used          (held_op[33]),
    .widen             (widen),
    .same              (same),
    .pair              (pair),
    .floating_point    (floating_point),
    .integer_narrowing (integer_narrowing),
    .size_used         (size_used),
    .bank_map          (bank_map),
    .round_mode        (config_round_mode),
    .dest_beats        (dest_beats),
    .source_span       (source_span),
    .read_span         (read_span),
    .conflicts         (conflicts),
    .a_start           (a_start),
    .a_length          (a_length),
    .b_start           (b_start),
    .b_length          (b_length),
    .b_read            (b_read),
    .first_dest        (first_dest),
    .command_func      (command_func),
    .command_sew       (command_sew),
    .command_rm        (command_rm),
    .command_shift     (command_shift),
    .command_shift_vec (command_shift_vec)
  );

  always_ff @(posedge clk) begin
    plan_widen       <= widen;
    plan_same        <= same;
    plan_narrow      <= narrow;
    plan_pair        <= pair;
    plan_dest_beats  <= dest_beats;
    plan_source_span <= source_span;
    plan_read_span   <= read_span;
    plan_conflicts   <= conflicts;
    plan_func        <= command_func;
    plan_sew         <= command_sew;
    plan_rm          <= command_rm;
    plan_shift       <= command_shift;
    plan_shift_vec   <= command_shift_vec;
  end

  // ------------------------------------------------------------------------
  // Credits and register hazards
  // ------------------------------------------------------------------------
  opn_seq_credits u_credits (
    .clk             (clk),
    .rst_n           (rst_n),
    .fma_credit      (fma_credit),
    .accepted        (accepted),
    .dest_beats      (dest_beats),
    .plan_dest_beats (plan_dest_beats),
    .credits_free    (credits_free),
    .credit_returned (credit_returned)
  );

  opn_seq_scoreboard u_scoreboard (
    .clk             (clk),
    .rst_n           (rst_n),
    .accepted        (accepted),
    .first_dest      (first_dest),
    .dest_beats      (dest_beats),
    .plan_dest_beats (plan_dest_beats),
    .credit_returned (credit_returned),
    .a_start         (a_start),
    .a_length        (a_length),
    .b_start         (b_start),
    .b_length        (b_length),
    .b_read          (b_read),
    .hazard_free     (hazard_free)
  );

  // ------------------------------------------------------------------------
  // Beats
  // ------------------------------------------------------------------------
  opn_seq_beats u_beats (
    .clk               (clk),
    .rst_n             (rst_n),
    .accepted          (accepted),
    .widen             (plan_widen),
    .same              (plan_same),
    .narrow            (plan_narrow),
    .pair              (plan_pair),
    .source_span       (plan_source_span),
    .group             (group),
    .command_func      (plan_func),
    .command_sew       (plan_sew),
    .command_rm        (plan_rm),
    .command_shift     (plan_shift),
    .command_shift_vec (plan_shift_vec),
    .source_planned    (source_planned),
    .capture_valid     (capture_valid),
    .capture_kind      (capture_kind),
    .seq_valid         (seq_valid),
    .seq_command       (seq_command)
  );

  // ------------------------------------------------------------------------
  // Conflict balance
  // ------------------------------------------------------------------------
  opn_seq_balance u_balance (
    .clk             (clk),
    .rst_n           (rst_n),
    .pairs_released  (pairs_released),
    .status_conflict (status_conflict),
    .accepted        (accepted),
    .conflicts       (plan_conflicts),
    .reads_done      (reads_done),
    .conflict_stall  (conflict_stall),
    .plan_mismatch   (plan_mismatch)
  );

  // ------------------------------------------------------------------------
  // Core ready
  // ------------------------------------------------------------------------
  // Registered because the ring takes it into its own clock domain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= pairs_released && config_valid;
    end
  end

endmodule
