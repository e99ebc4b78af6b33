// ==========================================================================
// opn_seq_scoreboard.sv: pending FMA writes to vector registers
// ==========================================================================

module opn_seq_scoreboard
  import opn_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        accepted,
  input  logic [4:0]  first_dest,
  input  logic [3:0]  dest_beats,
  input  logic [3:0]  plan_dest_beats,
  input  logic        credit_returned,
  input  logic [4:0]  a_start,
  input  logic [1:0]  a_length,
  input  logic [4:0]  b_start,
  input  logic [1:0]  b_length,
  input  logic        b_read,
  output logic        hazard_free
);

  // One entry for each reserved credit, in destination beat order
  localparam int POINTER_BITS = $clog2(FMA_CREDITS);
  localparam int DEPTH        = 1 << POINTER_BITS;

  // ------------------------------------------------------------------------
  // Elaboration checks
  // ------------------------------------------------------------------------
  // An entry leaves the queue at the end of the cycle after its credit, and
  // the next check may then let a read start at credit + FMA_WRITE_DELAY + 1.
  // That holds only for this pair of values.
  if (FMA_WRITE_DELAY - SRC_OFFSET != 2) begin : g_release_mismatch
    $error("pending release assumes FMA_WRITE_DELAY = SRC_OFFSET + 2");
  end

  // ------------------------------------------------------------------------
  // Write queue
  // ------------------------------------------------------------------------
  logic [4:0]              dest_register [DEPTH];
  logic [DEPTH-1:0]        dest_live;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [DEPTH-1:0]        read_select;

  // The entries and registers of the held operation are found while it waits
  // on the port. No push falls between acceptance and the push itself, so
  // the write pointer is the same in both cycles.
  logic [DEPTH-1:0] push_window;
  logic [4:0]       push_base;
  logic [DEPTH-1:0] push_entry;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      logic [POINTER_BITS-1:0] offset;
      offset         = POINTER_BITS'(e) - write_pointer;
      push_window[e] <= {1'b0, offset} < (POINTER_BITS+1)'(dest_beats);
    end
    push_base <= first_dest - 5'(write_pointer);
  end

  assign push_entry = accepted ? push_window : '0;

  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (push_entry[e]) begin
        dest_register[e] <= push_base + 5'(e);
      end
    end
  end

  // The read side is kept one-hot because the pending set must leave out the
  // popped entry within the same cycle.
  logic [DEPTH-1:0] pop_entry;

  assign pop_entry = credit_returned ? read_select : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dest_live     <= '0;
      write_pointer <= '0;
      read_select   <= DEPTH'(1);
    end else begin
      dest_live <= (dest_live & ~pop_entry) | push_entry;
      if (credit_returned) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (accepted) begin
        write_pointer <= write_pointer + POINTER_BITS'(plan_dest_beats);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Pending registers
  // ------------------------------------------------------------------------
  // Likewise the registers that the held operation writes
  logic [31:0] held_writes;
  logic [31:0] write_mask;
  logic [31:0] push_mask;
  logic [31:0] pending_next;

  always_comb begin
    for (int r = 0; r < 32; r++) begin
      logic [4:0] offset;
      offset         = 5'(r) - first_dest;
      held_writes[r] = {1'b0, offset} < {2'b00, dest_beats};
    end
  end

  always_ff @(posedge clk) begin
    write_mask <= held_writes;
  end

  assign push_mask = accepted ? write_mask : '0;

  // The next pending set leaves out the entry popped in this cycle and adds
  // the registers pushed in this cycle, so that it matches the queue after
  // the clock edge.
  always_comb begin
    pending_next = push_mask;
    for (int e = 0; e < DEPTH; e++) begin
      if (dest_live[e] && !pop_entry[e]) begin
        pending_next[dest_register[e]] = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Hazard check
  // ------------------------------------------------------------------------
  // Checks are armed by the first reset, so that a power-up state is not
  // judged before the reset has reached this module.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // window[k][s] is set when any of the 2^k registers from s is pending, so
  // the check of a register group is a single read by its first register.
  logic [31:0] window      [4];
  logic [31:0] window_next [4];

  always_comb begin
    window_next[0] = pending_next;
    for (int k = 1; k < 4; k++) begin
      for (int s = 0; s < 32; s++) begin
        window_next[k][s] = window_next[k-1][s] || window_next[k-1][(s + (1 << (k - 1))) % 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 4; k++) begin
        window[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 4; k++) begin
        window[k] <= window_next[k];
      end
    end
  end

  // Select by the first register before the length, which is decoded later
  logic [3:0] a_windows;
  logic [3:0] b_windows;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      a_windows[k] = window[k][a_start];
      b_windows[k] = window[k][b_start];
    end
  end

  assign hazard_free = !a_windows[a_length] && !(b_read && b_windows[b_length]);

  credit_without_write: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    credit_returned |-> (dest_live & read_select) != '0)
    else $error("FMA credit returned with no destination beat outstanding");

endmodule
