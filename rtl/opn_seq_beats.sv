// ==========================================================================
// opn_seq_beats.sv: beat expansion and command pipeline
// ==========================================================================

module opn_seq_beats
  import opn_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       accepted,
  input  logic       widen,
  input  logic       same,
  input  logic       narrow,
  input  logic       pair,
  input  logic [3:0] source_span,
  input  logic       group,
  input  logic [3:0] command_func,
  input  logic [1:0] command_sew,
  input  logic [2:0] command_rm,
  input  logic [5:0] command_shift,
  input  logic       command_shift_vec,

  output logic       source_planned,
  output logic       capture_valid,
  output logic [2:0] capture_kind,
  output logic       seq_valid [4],
  output command_t   seq_command [4]
);

  // ------------------------------------------------------------------------
  // Expansion
  // ------------------------------------------------------------------------
  // The expander runs two cycles ahead of the north port. An operation is
  // loaded one cycle after acceptance, and its first source cycle is three
  // cycles later, so the previous operation has always finished by then.
  logic [2:0] op_kind;
  logic       op_group;
  logic [3:0] op_func;
  logic [1:0] op_sew;
  logic [2:0] op_rm;
  logic [5:0] op_shift;
  logic       op_shift_vec;
  logic       expanding;
  logic       step_widen;
  logic       step_pair;
  logic [2:0] step;
  logic [2:0] last_step;

  always_ff @(posedge clk) begin
    if (accepted) begin
      op_kind      <= widen  ? KIND_WIDEN
                    : same   ? KIND_SAME
                    : narrow ? KIND_NARROW
                    :          KIND_PAIR_WIDE;
      op_group     <= group;
      op_func      <= command_func;
      op_sew       <= command_sew;
      op_rm        <= command_rm;
      op_shift     <= command_shift;
      op_shift_vec <= command_shift_vec;
      step_widen   <= widen;
      step_pair    <= pair;
      last_step    <= 3'(source_span - 4'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expanding <= 1'b0;
      step      <= 3'd0;
    end else if (accepted) begin
      expanding <= 1'b1;
      step      <= 3'd0;
    end else if (expanding) begin
      expanding <= step != last_step;
      step      <= step + 3'd1;
    end
  end

  // Widening leaves every second source cycle free
  logic     beat_valid;
  command_t beat_command;

  assign beat_valid = expanding && !(step_widen && step[0]);

  always_comb begin
    beat_command.kind      = (step_pair && step[0]) ? KIND_PAIR_NARROW : op_kind;
    beat_command.group     = op_group;
    beat_command.beat      = step_widen ? {1'b0, step[2:1]} : step;
    beat_command.func      = op_func;
    beat_command.sew       = op_sew;
    beat_command.rm        = op_rm;
    beat_command.shift     = op_shift;
    beat_command.shift_vec = op_shift_vec;
  end

  // ------------------------------------------------------------------------
  // Pipeline to the partition pins
  // ------------------------------------------------------------------------
  // Stage 0 holds a beat in the cycle before it is on the north port,
  // stage 1 while it is there, and stage 3 while the shuffle input register
  // takes it from the exchange.
  localparam int STAGES = 4;

  logic     stage_valid   [STAGES];
  command_t stage_command [STAGES];

  always_ff @(posedge clk) begin
    stage_command[0] <= beat_command;
    for (int s = 1; s < STAGES; s++) begin
      stage_command[s] <= stage_command[s-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        stage_valid[s] <= 1'b0;
      end
    end else begin
      stage_valid[0] <= beat_valid;
      for (int s = 1; s < STAGES; s++) begin
        stage_valid[s] <= stage_valid[s-1];
      end
    end
  end

  assign source_planned = stage_valid[1];
  assign capture_valid  = stage_valid[STAGES-1];
  assign capture_kind   = stage_command[STAGES-1].kind;

  // One register set for each partition
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      seq_command[p] <= stage_command[STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        seq_valid[p] <= 1'b0;
      end
    end else begin
      for (int p = 0; p < 4; p++) begin
        seq_valid[p] <= stage_valid[STAGES-1];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------
  // Checks are armed by the first reset, so that a power-up state is not
  // judged before the reset has reached this module.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  expansion_overlap: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    accepted |-> !expanding || (step == last_step))
    else $error("operation loaded while the previous one is still expanding");

endmodule
