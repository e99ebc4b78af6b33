// ==========================================================================
// opn_bank_sched.sv: staging read scheduler and bank conflicts
// ==========================================================================

module opn_bank_sched
  import opn_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,
  input  logic            receive_valid,
  input  command_t        receive_command,
  input  logic [7:0]      bank_map,
  output logic [3:0]      read_enable,
  output logic [3:0][5:0] read_address,
  output logic [3:0]      load_first,
  output logic [3:0]      load_second,
  output logic            status_conflict,
  output logic            dest_valid,
  output logic [2:0]      dest_kind,
  output logic            dest_odd,
  output logic [3:0]      dest_func,
  output logic [1:0]      dest_sew,
  output logic [2:0]      dest_rm,
  output logic [5:0]      dest_shift,
  output logic            dest_shift_vec
);

  localparam int BANKS = 4;

  typedef struct packed {
    logic       shift_vec;
    logic [5:0] shift;
    logic [2:0] rm;
    logic [1:0] sew;
    logic [3:0] func;
    logic       odd;
    logic [2:0] kind;
  } dest_t;

  typedef struct packed {
    dest_t      dest;
    logic [2:0] beat;
    logic       group;
    logic       two_reads;
  } entry_t;

  localparam int ENTRY_BITS = $bits(entry_t);

  entry_t                 push_entry;
  entry_t                 push_second_entry;
  logic                   push;
  logic                   push_double;
  logic                   push_pair;
  logic                   pop;
  logic                   head_valid;
  entry_t                 head;
  logic                   second_phase;
  logic                   head_widen;
  logic [1:0]             low_slot;
  logic [1:0]             high_slot;
  logic [1:0]             low_bank;
  logic [1:0]             high_bank;
  logic                   widen_conflict;
  logic                   last_read;
  logic [2:0]             read_beat;
  logic [BANKS-1:0]       issue_enable;
  logic [BANKS-1:0][1:0]  issue_slot;
  logic [BANKS-1:0]       issue_second;
  logic [BANKS-1:0]       read_second;
  logic                   read_last;
  dest_t                  read_dest;
  dest_t                  dest;

  // ------------------------------------------------------------------------
  // Enqueue
  // ------------------------------------------------------------------------
  // Widening beats queue their even and odd destinations together. The
  // narrow beat of a narrowing pair is read by its wide beat's entry. The
  // number of read cycles is set here, from the bank map that holds while
  // the entry waits.
  always_comb begin
    push_entry.dest.shift_vec   = receive_command.shift_vec;
    push_entry.dest.shift       = receive_command.shift;
    push_entry.dest.rm          = receive_command.rm;
    push_entry.dest.sew         = receive_command.sew;
    push_entry.dest.func        = receive_command.func;
    push_entry.dest.odd         = 1'b0;
    push_entry.dest.kind        = receive_command.kind;
    push_entry.beat             = receive_command.beat;
    push_entry.group            = receive_command.group;
    push_entry.two_reads        = push_pair || (push_double && bank_map[1:0] == bank_map[3:2]);
    push_second_entry           = push_entry;
    push_second_entry.dest.odd  = 1'b1;
    push_second_entry.two_reads = bank_map[5:4] == bank_map[7:6];
  end

  assign push        = receive_valid && receive_command.kind inside {KIND_WIDEN, KIND_SAME, KIND_NARROW, KIND_PAIR_WIDE};
  assign push_double = receive_valid && receive_command.kind == KIND_WIDEN;
  assign push_pair   = receive_command.kind == KIND_PAIR_WIDE;

  opn_read_queue #(
    .DEPTH (SCHED_QUEUE_DEPTH),
    .WIDTH (ENTRY_BITS)
  ) u_queue (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .push             (push),
    .push_double      (push_double),
    .push_data        (push_entry),
    .push_second_data (push_second_entry),
    .pop              (pop),
    .head_valid       (head_valid),
    .head_data        (head)
  );

  // ------------------------------------------------------------------------
  // Read plan of the head entry
  // ------------------------------------------------------------------------
  assign head_widen     = head.dest.kind == KIND_WIDEN;
  assign low_slot       = {head.dest.odd, 1'b0};
  assign high_slot      = {head.dest.odd, 1'b1};
  assign low_bank       = head.dest.odd ? bank_map[5:4] : bank_map[1:0];
  assign high_bank      = head.dest.odd ? bank_map[7:6] : bank_map[3:2];
  assign widen_conflict = head_widen && head.two_reads;
  assign last_read      = second_phase || !head.two_reads;
  assign pop            = head_valid && last_read;

  // The second read of a narrowing pair takes the narrow beat that follows
  assign read_beat = head.beat + 3'(second_phase && !head_widen);

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      if (head_widen) begin
        if (second_phase) begin
          issue_enable[b] = high_bank == 2'(b);
          issue_slot[b]   = high_slot;
          issue_second[b] = 1'b1;
        end else begin
          issue_enable[b] = low_bank == 2'(b) || (high_bank == 2'(b) && !widen_conflict);
          issue_slot[b]   = low_bank == 2'(b) ? low_slot : high_slot;
          issue_second[b] = 1'b0;
        end
      end else begin
        issue_enable[b] = !second_phase || b == 0 || b == 2;
        issue_slot[b]   = 2'(b);
        issue_second[b] = second_phase;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      second_phase <= 1'b0;
    end else if (head_valid) begin
      second_phase <= !last_read;
    end
  end

  // ------------------------------------------------------------------------
  // Read registers
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable     <= '0;
      read_last       <= 1'b0;
      status_conflict <= 1'b0;
    end else begin
      read_enable     <= {BANKS{head_valid}} & issue_enable;
      read_last       <= pop;
      status_conflict <= head_valid && head_widen && second_phase;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      read_address[b] <= {head.group, read_beat, issue_slot[b]};
    end
    read_second <= issue_second;
    read_dest   <= head.dest;
  end

  // ------------------------------------------------------------------------
  // Read data capture and destination beat
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_first  <= '0;
      load_second <= '0;
      dest_valid  <= 1'b0;
    end else begin
      load_first  <= read_enable & ~read_second;
      load_second <= read_enable & read_second;
      dest_valid  <= read_last;
    end
  end

  always_ff @(posedge clk) begin
    dest <= read_dest;
  end

  assign dest_kind      = dest.kind;
  assign dest_odd       = dest.odd;
  assign dest_func      = dest.func;
  assign dest_sew       = dest.sew;
  assign dest_rm        = dest.rm;
  assign dest_shift     = dest.shift;
  assign dest_shift_vec = dest.shift_vec;

endmodule
