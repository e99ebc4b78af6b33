// ==========================================================================
// opn_seq_accept.sv: operation port, acceptance checks and bank map
// ==========================================================================

module opn_seq_accept
  import opn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        op_valid,
  input  logic [33:0] op_data,
  output logic        op_ready,
  output logic [33:0] held_op,
  output logic        held_widen,
  output logic        held_same,
  output logic        held_narrow,
  output logic        held_pair,
  output logic        held_floating_point,
  output logic        held_integer_narrowing,
  output logic [1:0]  held_size_used,
  output logic        accepted,

  input  logic [3:0]  source_span,
  input  logic [4:0]  read_span,
  input  logic        credits_free,
  input  logic        hazard_free,

  input  logic        config_valid,
  input  logic        config_update,
  input  logic [7:0]  config_bank_map,
  input  logic        pairs_released,

  output logic        group,
  output logic [7:0]  bank_map,
  output logic [7:0]  pair_bank_map [4],
  output logic        reads_done
);

  // ------------------------------------------------------------------------
  // Plan limits
  // ------------------------------------------------------------------------
  // The read window counts on for REPORT_LAG cycles after the last read, so
  // that the last stall report has reached the balance before the bank map
  // changes or the balance is checked.
  localparam int REPORT_LAG   = 4;
  localparam int SOURCE_LIMIT = SRC_OFFSET;
  localparam int READ_LIMIT   = SRC_OFFSET + 7 + REPORT_LAG;
  localparam int GROUP_LIMIT  = SRC_OFFSET + 6;
  localparam int SOURCE_LOAD  = SRC_OFFSET - 3;
  localparam int READ_LOAD    = SRC_OFFSET + 4 + REPORT_LAG;
  localparam int GROUP_LOAD   = SRC_OFFSET + 4;

  // ------------------------------------------------------------------------
  // Operation register
  // ------------------------------------------------------------------------
  logic       held_valid;
  logic       ready_before;
  logic       port_widen;
  logic       port_same;
  logic       port_narrow;
  logic       port_pair;
  logic       port_floating_point;
  logic       port_integer_narrowing;
  logic [1:0] port_size_used;

  // The class is found at the port so that the check starts from it
  opn_seq_classify u_classify (
    .func              (op_data[3:0]),
    .shift_vec         (op_data[9]),
    .size              (op_data[17:16]),
    .widen             (port_widen),
    .same              (port_same),
    .narrow            (port_narrow),
    .pair              (port_pair),
    .floating_point    (port_floating_point),
    .integer_narrowing (port_integer_narrowing),
    .size_used         (port_size_used)
  );

  always_ff @(posedge clk) begin
    held_op                <= op_data;
    held_widen             <= port_widen;
    held_same              <= port_same;
    held_narrow            <= port_narrow;
    held_pair              <= port_pair;
    held_floating_point    <= port_floating_point;
    held_integer_narrowing <= port_integer_narrowing;
    held_size_used         <= port_size_used;
  end

  // A second copy of the acceptance flag loads the windows here, because the
  // exported one reaches several hundred register inputs.
  logic window_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid   <= 1'b0;
      ready_before <= 1'b0;
      accepted     <= 1'b0;
      window_load  <= 1'b0;
    end else begin
      held_valid   <= op_valid;
      ready_before <= op_ready;
      accepted     <= op_ready && op_valid;
      window_load  <= op_ready && op_valid;
    end
  end

  // ------------------------------------------------------------------------
  // Windows
  // ------------------------------------------------------------------------
  // Each counter holds the cycles left to a planned end and is loaded in the
  // cycle after acceptance.
  logic [3:0] source_wait;
  logic [4:0] read_wait;
  logic [4:0] group_wait [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_wait   <= '0;
      read_wait     <= '0;
      group_wait[0] <= '0;
      group_wait[1] <= '0;
      group         <= 1'b0;
    end else begin
      if (source_wait != '0) begin
        source_wait <= source_wait - 4'd1;
      end
      if (read_wait != '0) begin
        read_wait <= read_wait - 5'd1;
      end
      for (int g = 0; g < 2; g++) begin
        if (group_wait[g] != '0) begin
          group_wait[g] <= group_wait[g] - 5'd1;
        end
      end

      if (window_load) begin
        source_wait       <= source_span + 4'(SOURCE_LOAD);
        read_wait         <= read_span + 5'(READ_LOAD);
        group_wait[group] <= read_span + 5'(GROUP_LOAD);
        group             <= !group;
      end
    end
  end

  assign reads_done = (read_wait == '0) && !op_ready && !window_load;

  // ------------------------------------------------------------------------
  // Bank map
  // ------------------------------------------------------------------------
  // Checks are armed by the first reset, so that a power-up state is not
  // judged before the reset has reached this module.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // A received map that differs from the applied one is pending from the
  // cycle of its transfer, so no operation is accepted on the old map once
  // the new one is known. It applies once every accepted operation has
  // finished its reads.
  logic map_change;
  logic map_apply;

  assign map_change = config_valid && (config_bank_map != bank_map);
  assign map_apply  = map_change && reads_done;

  // The ring clears its copy with the same reset, so the check starts a
  // cycle after the reset ends.
  map_by_transfer: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    ($past(rst_n) && !$stable(config_bank_map)) |-> config_update)
    else $error("received bank map changed outside a configuration transfer");

  // One register for each partition, all loaded in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_map <= 8'(RESET_BANK_MAP);
      for (int p = 0; p < 4; p++) begin
        pair_bank_map[p] <= 8'(RESET_BANK_MAP);
      end
    end else if (map_apply) begin
      bank_map <= config_bank_map;
      for (int p = 0; p < 4; p++) begin
        pair_bank_map[p] <= config_bank_map;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Acceptance check
  // ------------------------------------------------------------------------
  logic same_op;
  logic plan_free;
  logic ready_next;

  assign same_op = op_valid && held_valid && (op_data == held_op);

  assign plan_free = (source_wait <= 4'(SOURCE_LIMIT))
                  && (read_wait <= 5'(READ_LIMIT))
                  && (group_wait[group] <= 5'(GROUP_LIMIT));

  assign ready_next = same_op
                   && !op_ready
                   && !ready_before
                   && plan_free
                   && credits_free
                   && hazard_free
                   && !map_change
                   && config_valid
                   && pairs_released;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_ready <= 1'b0;
    end else begin
      op_ready <= ready_next;
    end
  end

endmodule
