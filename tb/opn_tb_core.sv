// ==========================================================================
// opn_tb_core.sv: operation driver, register file and FMA model
// ==========================================================================

`timescale 1ns/1ps

module opn_tb_core (
  input  logic         clk,
  output logic         rst_n,
  output logic         op_valid,
  input  logic         op_ready,
  output logic [95:0]  op_data,
  output logic         src_valid,
  output logic [511:0] src_a_data,
  output logic [511:0] src_b_data,
  input  logic [3:0]   fma_valid,
  input  logic [511:0] fma_a_data,
  input  logic [511:0] fma_b_data,
  output logic         fma_credit
);

  import opn_pkg::*;
  import opn_model_pkg::*;

  // ------------------------------------------------------------------------
  // Bench constants
  // ------------------------------------------------------------------------
  localparam int  SLOTS         = 64;
  localparam int  PLAN          = 128;
  localparam int  HISTORY       = 32768;
  localparam int  MAX_CHANGES   = 128;
  localparam int  RESET_SETTLE  = 8;
  localparam int  ERROR_PRINTS  = 30;
  localparam real DRIVE_DELAY   = 0.060;
  localparam real SAMPLE_MARGIN = 0.040;

  // ------------------------------------------------------------------------
  // Test controls, set by the test sequence
  // ------------------------------------------------------------------------
  int  credit_delay_min  = 2;
  int  credit_delay_max  = 2;
  int  credit_withhold   = 0;
  bit  write_delay_early = 1'b0;
  bit  idle_data_random  = 1'b1;
  bit  edge_values       = 1'b0;
  bit  paused            = 1'b0;
  bit  trace             = 1'b0;

  // ------------------------------------------------------------------------
  // Results
  // ------------------------------------------------------------------------
  int  errors            = 0;
  int  cycle             = 0;
  int  accepted          = 0;
  int  completed         = 0;
  int  max_latency       = 0;
  int  widen_group_max   = 0;
  int  widen_group_min   = 1 << 30;
  int  min_accept_gap    = 1 << 30;
  int  conflict_done     = 0;
  int  conflict_accepted = 0;
  int  hazard_slack_min  = 1 << 30;
  int  map_changes_seen  = 0;
  int  drain_gap_min     = 1 << 30;
  int  last_hazard_slack = 1 << 30;
  int  register_writer [32];
  int  register_credit [32];
  int  last_accept_cycle = -1000;
  int  last_accept_id    = -1;
  logic [95:0] last_accept_word;
  bit  busy_history [HISTORY];
  int  op_first_dest [SLOTS];
  int  op_last_dest [SLOTS];
  int  first_dest_by_id [HISTORY];
  int  last_dest_by_id [HISTORY];

  // ------------------------------------------------------------------------
  // Configuration candidates
  // ------------------------------------------------------------------------
  logic [7:0] map_list [MAX_CHANGES];
  logic [7:0] mode_list [MAX_CHANGES];
  int         map_count       = 1;
  int         mode_count      = 1;
  int         map_floor       = 0;
  int         mode_floor      = 0;
  int         map_seen_floor  = 0;

  // ------------------------------------------------------------------------
  // Register file and operation table
  // ------------------------------------------------------------------------
  logic [511:0] registers [32];
  logic [63:0]  random_state;

  operation_t   op_decoded [SLOTS];
  int           op_accept [SLOTS];
  int           op_next_dest [SLOTS];
  int           op_last_read [SLOTS];
  logic [MAX_CHANGES-1:0] op_map_mask [SLOTS];
  logic [7:0]   op_mode_mask [SLOTS];
  bit           op_abandoned [SLOTS];
  bit           op_done [SLOTS];
  int           op_epoch [SLOTS];
  logic [511:0] op_src_a [SLOTS][8];
  logic [511:0] op_src_b [SLOTS][8];
  int           op_src_cycle [SLOTS][8];

  int           next_id         = 0;
  int           oldest_id       = 0;
  int           epoch_start_id  = 0;
  int           last_source     = -1000;
  int           last_widen_id   = -1;

  // source beat plan, indexed by cycle modulo PLAN
  int           plan_cycle [PLAN];
  int           plan_id [PLAN];
  int           plan_beat [PLAN];

  // credits and FMA writes
  typedef struct packed {
    int id;
    int register_index;
    int due;
  } fma_beat_t;

  typedef struct packed {
    int id;
    int register_index;
    int credit;
    int write;
  } pending_t;

  fma_beat_t fma_queue [$];
  pending_t  pending [$];
  int        reserved_total = 0;
  int        returned_total = 0;

  // operation port
  logic [95:0] op_queue [$];
  int          op_gap_queue [$];
  int          op_hold_queue [$];
  bit          offering       = 1'b0;
  int          offer_shown    = 0;
  int          offer_hold     = 0;
  int          gap_left       = 0;
  logic [95:0] offer_word;
  bit          valid_before [2];
  logic [95:0] data_before [2];

  // core reset
  int  reset_request    = 0;
  bit  reset_active     = 1'b0;
  int  reset_low_cycle  = -1000;
  int  reset_high_cycle = -1000;
  bit  reset_acted      = 1'b0;
  int  reset_low_run    = 0;
  bit  release_offer    = 1'b0;
  logic [95:0] release_word;

  // ------------------------------------------------------------------------
  // Reporting and random numbers
  // ------------------------------------------------------------------------
  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return limit <= 1 ? 0 : int'(random64() % 64'(limit));
  endfunction

  function automatic logic [511:0] random512();
    logic [511:0] value;
    for (int lane = 0; lane < 8; lane++) begin
      value[64*lane +: 64] = random64();
    end
    return value;
  endfunction

  // ------------------------------------------------------------------------
  // Operand words biased to conversion edges
  // ------------------------------------------------------------------------
  function automatic logic [15:0] edge_half16(input bit bfloat);
    logic [15:0] value;
    int          exponent_bits;
    int          mantissa_bits;
    int          top;

    exponent_bits = bfloat ? 8 : 5;
    mantissa_bits = bfloat ? 7 : 10;
    top = (1 << exponent_bits) - 1;
    value = 16'(random64());
    case (random_below(8))
      0: value = value & (16'h8000 | 16'((1 << mantissa_bits) - 1));
      1: value = 16'(top << mantissa_bits) | (value & 16'h8000);
      2: value = 16'(top << mantissa_bits) | (value & 16'h8000) | 16'(1 << (mantissa_bits - 1 - random_below(2)));
      3: value = value & 16'h8000;
      4: value = 16'((top - 1) << mantissa_bits) | (value & 16'h8000) | 16'((1 << mantissa_bits) - 1);
      5: value = 16'(1 << mantissa_bits) | (value & 16'h8001);
      default: begin
      end
    endcase
    return value;
  endfunction

  function automatic logic [31:0] edge_fp32();
    logic [31:0] value;
    int          exponent;

    value = 32'(random64());
    case (random_below(10))
      // near FP16 rounding points, from subnormal to overflow
      0, 1: begin
        exponent = 127 - 26 + random_below(44);
        value[30:23] = 8'(exponent);
        case (random_below(4))
          0: value[12:0] = 13'h1000;
          1: value[12:0] = 13'h0FFF;
          2: value[12:0] = 13'h1001;
          default: value[12:0] = 13'h0000;
        endcase
      end
      // near BF16 rounding points
      2: begin
        case (random_below(4))
          0: value[15:0] = 16'h8000;
          1: value[15:0] = 16'h7FFF;
          2: value[15:0] = 16'h8001;
          default: value[15:0] = 16'h0000;
        endcase
        if (random_below(2) == 0) begin
          value[30:23] = random_below(2) == 0 ? 8'hFE : 8'h00;
        end
      end
      3: value[30:0] = 31'(32'h7F80_0000 | (random_below(2) == 0 ? 32'h0 : 32'(random64()) & 32'h007F_FFFF));
      4: value[30:23] = 8'h00;
      5: value[30:0] = random_below(2) == 0 ? 31'h0 : 31'h7F7F_FFFF;
      6: value = {edge_half16(1'b0), edge_half16(1'b1)};
      default: begin
      end
    endcase
    return value;
  endfunction

  function automatic logic [63:0] edge_fp64();
    logic [63:0] value;

    value = random64();
    case (random_below(6))
      0, 1: begin
        value[62:52] = 11'(1023 - 152 + random_below(285));
        case (random_below(4))
          0: value[28:0] = 29'h1000_0000;
          1: value[28:0] = 29'h0FFF_FFFF;
          2: value[28:0] = 29'h1000_0001;
          default: value[28:0] = 29'h0;
        endcase
      end
      2: value[62:52] = random_below(2) == 0 ? 11'h7FF : 11'h000;
      3: value[62:52] = 11'(1023 + 126 + random_below(4));
      default: begin
      end
    endcase
    return value;
  endfunction

  function automatic logic [63:0] edge_integer();
    logic [63:0] value;

    value = random64();
    case (random_below(6))
      0: value = value & 64'h8080_8080_8080_8080;
      1: value = value | 64'h7F7F_7F7F_7F7F_7F7F;
      2: value = random_below(2) == 0 ? 64'h0 : ~64'h0;
      3: value = value & 64'h8000_8000_8000_8000;
      4: value = value ^ 64'h8000_0000_8000_0000;
      default: begin
      end
    endcase
    return value;
  endfunction

  function automatic logic [511:0] edge512();
    logic [511:0] value;
    for (int lane = 0; lane < 8; lane++) begin
      case (random_below(5))
        0: value[64*lane +: 64] = {edge_half16(random_below(2) == 1), edge_half16(random_below(2) == 1),
                                   edge_half16(random_below(2) == 1), edge_half16(random_below(2) == 1)};
        1: value[64*lane +: 64] = {edge_fp32(), edge_fp32()};
        2: value[64*lane +: 64] = edge_fp64();
        3: value[64*lane +: 64] = edge_integer();
        default: value[64*lane +: 64] = random64();
      endcase
    end
    return value;
  endfunction

  function automatic logic [511:0] new_register_value();
    return edge_values ? edge512() : random512();
  endfunction

  // ------------------------------------------------------------------------
  // Test sequence interface
  // ------------------------------------------------------------------------
  function automatic void seed(input int value);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'h0000_0001_0000_01B3);
    if (random_state == 64'd0) begin
      random_state = 64'd1;
    end
    void'(random64());
  endfunction

  function automatic void fill_registers();
    for (int index = 0; index < 32; index++) begin
      registers[index] = new_register_value();
    end
  endfunction

  function automatic void set_register(input int index, input logic [511:0] value);
    registers[index] = value;
  endfunction

  // gap: idle cycles before the offer; hold: cycles shown before it is
  // withdrawn (0 holds it until accepted)
  function automatic void push_op(input logic [95:0] word, input int gap = 0, input int hold = 0);
    op_queue.push_back(word);
    op_gap_queue.push_back(gap);
    op_hold_queue.push_back(hold);
  endfunction

  function automatic bit busy_at(input int at_cycle);
    return busy_history[at_cycle % HISTORY];
  endfunction

  function automatic bit idle();
    return op_queue.size() == 0 && !offering && oldest_id == next_id && fma_queue.size() <= credit_withhold;
  endfunction

  // New configuration values that operations accepted from now on may see
  function automatic void config_change(input logic [7:0] bank_map, input logic [7:0] round_mode);
    if (map_count >= MAX_CHANGES - 1 || mode_count >= MAX_CHANGES - 1) begin
      fail("configuration list of the bench full");
      return;
    end
    if (map_list[map_count - 1] != bank_map) begin
      map_list[map_count] = bank_map;
      map_count++;
    end
    if (mode_list[mode_count - 1] != round_mode) begin
      mode_list[mode_count] = round_mode;
      mode_count++;
    end
  endfunction

  // The core holds the last values; operations accepted later use them only
  function automatic void config_settled();
    map_floor  = map_count - 1;
    mode_floor = mode_count - 1;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(input int limit = 4000);
    int start;
    start = cycle;
    while (!idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("no idle after %0d cycles (queue %0d, active %0d)", limit, op_queue.size(), next_id - oldest_id));
        return;
      end
    end
    repeat (4) @(posedge clk);
  endtask

  function automatic void offer_at_release(input logic [95:0] word);
    release_offer = 1'b1;
    release_word  = word;
  endfunction

  // Ends a core reset at the next cycle
  function automatic void release_reset();
    reset_request = 0;
  endfunction

  task automatic core_reset(input int length);
    reset_request = length;
    @(posedge clk);
    while (reset_request != 0 || reset_active) begin
      @(posedge clk);
    end
  endtask

  // ------------------------------------------------------------------------
  // Operation acceptance
  // ------------------------------------------------------------------------
  function automatic int slot_of(input int id);
    return id % SLOTS;
  endfunction

  function automatic void accept_op(input logic [95:0] word, input int returned_before);
    operation_t op;
    int         id;
    int         slot;
    int         first;
    int         count;
    int         register_index;
    int         worst;

    id   = next_id;
    slot = slot_of(id);
    next_id++;
    accepted++;
    op = decode(word);
    if (trace) begin
      $display("TRACE cycle %0d: accepted operation %0d func %0d class %0d size %0d rm %0d vd %0d vs1 %0d vs2 %0d",
               cycle, id, op.func, op.op_class, op.registers, op.rm, op.vd, op.vs1, op.vs2);
    end

    op_decoded[slot]   = op;
    op_accept[slot]    = cycle;
    op_next_dest[slot] = 0;
    op_done[slot]      = 1'b0;
    op_epoch[slot]     = epoch_start_id;
    op_last_read[slot] = -1000;
    op_abandoned[slot] = 1'b0;
    op_first_dest[slot] = -1;
    op_last_dest[slot]  = -1;

    if (next_id - oldest_id > SLOTS - 4) begin
      fail("operation table overflow in the bench");
    end

    // accepted while the core reset passes the synchronizer
    if (!rst_n || cycle - reset_low_cycle <= 3) begin
      op_abandoned[slot] = 1'b1;
      return;
    end

    if (last_accept_id >= epoch_start_id && cycle - last_accept_cycle < min_accept_gap) begin
      min_accept_gap = cycle - last_accept_cycle;
    end
    last_accept_cycle = cycle;
    last_accept_id    = id;
    last_accept_word  = word;

    // candidates
    op_map_mask[slot] = '0;
    for (int index = map_floor; index < map_count; index++) begin
      if (index >= map_seen_floor) begin
        op_map_mask[slot][index] = 1'b1;
      end
    end
    if (op_map_mask[slot] == '0) begin
      op_map_mask[slot][map_count - 1] = 1'b1;
    end
    op_mode_mask[slot] = '0;
    for (int index = mode_floor; index < mode_count; index++) begin
      op_mode_mask[slot][resolve_mode(op, mode_list[index])] = 1'b1;
    end

    // source pattern after every earlier one
    first = cycle + SRC_OFFSET;
    if (first <= last_source) begin
      fail($sformatf("operation %0d accepted with first source beat at %0d before the last source cycle %0d of an earlier one",
                     id, first, last_source));
    end
    last_source = first + last_source_offset(op);

    // credits
    count = int'(op.registers);
    reserved_total += count;
    if (reserved_total - returned_before > FMA_CREDITS) begin
      fail($sformatf("operation %0d accepted with %0d beats outstanding, above %0d credits",
                     id, reserved_total - returned_before, FMA_CREDITS));
    end

    // conflict bound for snapshots in traffic
    worst = 0;
    for (int index = 0; index < map_count; index++) begin
      if (op_map_mask[slot][index] && conflict_cycles(op, map_list[index]) > worst) begin
        worst = conflict_cycles(op, map_list[index]);
      end
    end
    conflict_accepted += worst;

    // source beats
    for (int k = 0; k < source_beats(op); k++) begin
      int beat_cycle;
      beat_cycle = first + source_offset(op, k);
      if (plan_cycle[beat_cycle % PLAN] == beat_cycle) begin
        fail($sformatf("source beats of operations %0d and %0d share cycle %0d", plan_id[beat_cycle % PLAN], id, beat_cycle));
      end
      plan_cycle[beat_cycle % PLAN] = beat_cycle;
      plan_id[beat_cycle % PLAN]    = id;
      plan_beat[beat_cycle % PLAN]  = k;
    end

    // destination registers pending until their writes
    for (int k = 0; k < count; k++) begin
      pending_t entry;
      register_index       = (int'(op.vd) + k) % 32;
      entry.id             = id;
      entry.register_index = register_index;
      entry.credit         = -1;
      entry.write          = -1;
      pending.push_back(entry);
    end
  endfunction

  // ------------------------------------------------------------------------
  // Register reads and the hazard check
  // ------------------------------------------------------------------------
  function automatic logic [511:0] read_register(input int id, input int register_index, input int first_beat);
    foreach (pending[index]) begin
      if (pending[index].id < id && pending[index].register_index == register_index) begin
        if (pending[index].credit < 0) begin
          fail($sformatf("operation %0d reads v%0d while the FMA write of operation %0d has no credit yet",
                         id, register_index, pending[index].id));
        end else if (cycle < pending[index].credit + FMA_WRITE_DELAY + 1) begin
          fail($sformatf("operation %0d reads v%0d in cycle %0d, before the pending write of operation %0d ends at %0d",
                         id, register_index, cycle, pending[index].id, pending[index].credit + FMA_WRITE_DELAY + 1));
        end
      end
    end
    if (register_writer[register_index] == id - 1 && register_writer[register_index] >= epoch_start_id) begin
      last_hazard_slack = first_beat - (register_credit[register_index] + FMA_WRITE_DELAY + 1);
      if (last_hazard_slack < hazard_slack_min) begin
        hazard_slack_min = last_hazard_slack;
      end
    end
    return registers[register_index];
  endfunction

  // ------------------------------------------------------------------------
  // Drive phase
  // ------------------------------------------------------------------------
  task automatic drive_cycle();
    int slot;
    int id;
    int beat;
    int register_a;
    int register_b;

    // core reset, low for the requested number of cycles
    if (reset_request > 0) begin
      if (!reset_active) begin
        rst_n = 1'b0;
        reset_active = 1'b1;
        reset_low_cycle = cycle;
        abandon_all();
      end
      reset_request--;
    end else if (reset_active) begin
      rst_n = 1'b1;
      reset_active = 1'b0;
      reset_high_cycle = cycle;
      if (release_offer) begin
        release_offer = 1'b0;
        offering    = 1'b1;
        offer_word  = release_word;
        offer_shown = 0;
        offer_hold  = 0;
      end
    end

    // operation port
    if (offering && offer_hold != 0 && offer_shown >= offer_hold) begin
      offering = 1'b0;
    end
    if (!offering && !paused && op_queue.size() != 0) begin
      if (gap_left < 0) begin
        gap_left = op_gap_queue[0];
      end
      if (gap_left == 0) begin
        offer_word  = op_queue.pop_front();
        offer_hold  = op_hold_queue.pop_front();
        void'(op_gap_queue.pop_front());
        offering    = 1'b1;
        offer_shown = 0;
        gap_left    = -1;
      end else begin
        gap_left--;
      end
    end
    op_valid = offering;
    op_data  = offering ? offer_word : {32'(random64()), random64()};
    if (offering) begin
      offer_shown++;
    end

    // source beats
    slot = cycle % PLAN;
    if (plan_cycle[slot] == cycle) begin
      id   = plan_id[slot];
      beat = plan_beat[slot];
      register_a = source_register_a(op_decoded[slot_of(id)], beat);
      register_b = source_register_b(op_decoded[slot_of(id)], beat);
      src_valid  = 1'b1;
      src_a_data = register_a >= 0 ? read_register(id, register_a, op_accept[slot_of(id)] + SRC_OFFSET) : random512();
      src_b_data = register_b >= 0 ? read_register(id, register_b, op_accept[slot_of(id)] + SRC_OFFSET) : random512();
      op_src_a[slot_of(id)][beat]     = src_a_data;
      op_src_b[slot_of(id)][beat]     = src_b_data;
      op_src_cycle[slot_of(id)][beat] = cycle;
    end else begin
      src_valid  = 1'b0;
      src_a_data = idle_data_random ? random512() : '0;
      src_b_data = idle_data_random ? random512() : '0;
    end

    // credit return, in order and at most one a cycle
    fma_credit = 1'b0;
    if (fma_queue.size() > credit_withhold && fma_queue[0].due <= cycle) begin
      fma_beat_t head;
      head = fma_queue.pop_front();
      fma_credit = 1'b1;
      returned_total++;
      foreach (pending[index]) begin
        if (pending[index].id == head.id && pending[index].register_index == head.register_index
            && pending[index].credit < 0) begin
          pending[index].credit = cycle;
          pending[index].write  = cycle + (write_delay_early ? random_below(FMA_WRITE_DELAY + 1) : FMA_WRITE_DELAY);
          register_writer[head.register_index] = head.id;
          register_credit[head.register_index] = cycle;
          break;
        end
      end
    end
  endtask

  // Every accepted operation is lost at a core reset. The register file
  // drops their remaining source beats when the reset port falls, and the
  // FMA lanes return no credit for beats still in the pipeline.
  function automatic void abandon_all();
    pending_t kept [$];

    for (int id = oldest_id; id < next_id; id++) begin
      op_abandoned[slot_of(id)] = 1'b1;
    end
    oldest_id = next_id;
    offering  = 1'b0;
    for (int index = 0; index < PLAN; index++) begin
      plan_cycle[index] = -1000;
    end
    fma_queue.delete();
    foreach (pending[index]) begin
      if (pending[index].credit >= 0) begin
        kept.push_back(pending[index]);
      end
    end
    pending = kept;
    reserved_total = 0;
    returned_total = 0;
    last_source    = -1000;
    epoch_start_id = next_id;
    last_widen_id  = -1;
    conflict_done     = 0;
    conflict_accepted = 0;
  endfunction

  // ------------------------------------------------------------------------
  // Destination beat check
  // ------------------------------------------------------------------------
  function automatic logic [MAX_CHANGES-1:0] expecting(input int slot);
    logic [MAX_CHANGES-1:0] result;
    operation_t  op;
    int          k;

    result = '0;
    op = op_decoded[slot];
    k  = op_next_dest[slot];
    for (int index = 0; index < map_count; index++) begin
      if (op_map_mask[slot][index]
          && op_accept[slot] + SRC_OFFSET + dest_offset(op, k, map_list[index]) == cycle) begin
        result[index] = 1'b1;
      end
    end
    return result;
  endfunction

  function automatic void check_beat(input int id);
    int            slot;
    int            k;
    int            main_beat;
    int            latency;
    int            narrow_latency;
    operation_t    op;
    logic [1023:0] expected;
    logic [1023:0] first_expected;
    logic [7:0]    matching;
    logic [2:0]    first_mode;
    bit            first_found;
    string         lanes;

    slot = slot_of(id);
    op   = op_decoded[slot];
    k    = op_next_dest[slot];
    main_beat = dest_source_beat(op, k);

    matching    = '0;
    first_found = 1'b0;
    for (int mode = 0; mode < 8; mode++) begin
      if (op_mode_mask[slot][mode]) begin
        expected = destination_beat(op, 3'(mode), k, op_src_a[slot][main_beat], op_src_b[slot][main_beat],
                                    op.op_class == CLASS_PAIR ? op_src_a[slot][main_beat + 1] : '0);
        if (!first_found) begin
          first_found    = 1'b1;
          first_expected = expected;
          first_mode     = 3'(mode);
        end
        if (expected === {fma_b_data, fma_a_data}) begin
          matching[mode] = 1'b1;
        end
      end
    end

    if (matching == '0) begin
      lanes = "";
      for (int lane = 0; lane < 8; lane++) begin
        if (first_expected[64*lane +: 64] !== fma_a_data[64*lane +: 64]) begin
          lanes = {lanes, $sformatf(" a%0d got %h want %h", lane, fma_a_data[64*lane +: 64], first_expected[64*lane +: 64])};
        end
        if (first_expected[512 + 64*lane +: 64] !== fma_b_data[64*lane +: 64]) begin
          lanes = {lanes, $sformatf(" b%0d got %h want %h", lane, fma_b_data[64*lane +: 64], first_expected[512 + 64*lane +: 64])};
        end
      end
      fail($sformatf("operation %0d (func %0d sew %0d mode %0d size %0d) destination beat %0d data:%s",
                     id, op.func, op.sew, first_mode, op.registers, k, lanes));
    end else begin
      op_mode_mask[slot] = matching;
    end

    // element latency, every lane from the same source beat
    latency = cycle - op_src_cycle[slot][main_beat];
    narrow_latency = op.op_class == CLASS_PAIR ? cycle - op_src_cycle[slot][main_beat + 1] : latency;
    if (latency > max_latency) begin
      max_latency = latency;
    end
    if (map_even_conflict(map_of(slot)) == 0 && map_odd_conflict(map_of(slot)) == 0 || op.op_class != CLASS_WIDEN) begin
      if (latency != element_latency(op, k, 1'b0) || narrow_latency != element_latency(op, k, 1'b1)) begin
        fail($sformatf("operation %0d beat %0d element latency %0d/%0d, specified %0d/%0d",
                       id, k, latency, narrow_latency, element_latency(op, k, 1'b0), element_latency(op, k, 1'b1)));
      end
    end
  endfunction

  function automatic logic [7:0] map_of(input int slot);
    for (int index = 0; index < map_count; index++) begin
      if (op_map_mask[slot][index]) begin
        return map_list[index];
      end
    end
    return map_list[map_count - 1];
  endfunction

  // Acceptance rules that need the timing of earlier operations
  function automatic void complete_op(input int id);
    int         slot;
    int         previous;
    operation_t op;
    int         first;
    int         lowest;

    slot  = slot_of(id);
    op    = op_decoded[slot];
    first = op_accept[slot] + SRC_OFFSET;
    op_last_read[slot] = first + last_read_offset(op, map_of(slot));
    op_done[slot] = 1'b1;
    completed++;
    conflict_done += conflict_cycles(op, map_of(slot));

    if (id - 1 >= op_epoch[slot] && !op_abandoned[slot_of(id - 1)]) begin
      previous = slot_of(id - 1);
      if (first + 7 <= op_last_read[previous]) begin
        fail($sformatf("operation %0d first read %0d does not follow the last read %0d of operation %0d",
                       id, first + 7, op_last_read[previous], id - 1));
      end
    end
    if (id - 2 >= op_epoch[slot] && !op_abandoned[slot_of(id - 2)]) begin
      previous = slot_of(id - 2);
      if (first + 6 <= op_last_read[previous]) begin
        fail($sformatf("operation %0d first staging write %0d does not follow the last read %0d of operation %0d in its group",
                       id, first + 6, op_last_read[previous], id - 2));
      end
    end

    // a change of the map in force needs every earlier read done
    if (op.op_class == CLASS_WIDEN) begin
      if (last_widen_id >= op_epoch[slot] && !op_abandoned[slot_of(last_widen_id)]) begin
        previous = slot_of(last_widen_id);
        if ((map_even_conflict(map_of(previous)) != map_even_conflict(map_of(slot))
             || map_odd_conflict(map_of(previous)) != map_odd_conflict(map_of(slot)))
            && op_accept[slot] <= op_last_read[previous]) begin
          fail($sformatf("operation %0d accepted in %0d with a new bank map before the last read %0d of operation %0d",
                         id, op_accept[slot], op_last_read[previous], last_widen_id));
        end
        if (map_even_conflict(map_of(previous)) != map_even_conflict(map_of(slot))
            || map_odd_conflict(map_of(previous)) != map_odd_conflict(map_of(slot))) begin
          map_changes_seen++;
          drain_gap_min = op_accept[slot] - op_last_read[previous] < drain_gap_min ?
                          op_accept[slot] - op_last_read[previous] : drain_gap_min;
        end
      end
      last_widen_id = id;
      lowest = 0;
      for (int index = map_count - 1; index >= 0; index--) begin
        if (op_map_mask[slot][index]) begin
          lowest = index;
        end
      end
      if (lowest > map_seen_floor) begin
        map_seen_floor = lowest;
      end
    end

    if (op.op_class == CLASS_WIDEN && op.registers == 4'd8) begin
      if (op_last_dest[slot] - op_first_dest[slot] + 1 > widen_group_max) begin
        widen_group_max = op_last_dest[slot] - op_first_dest[slot] + 1;
      end
      if (op_last_dest[slot] - op_first_dest[slot] + 1 < widen_group_min) begin
        widen_group_min = op_last_dest[slot] - op_first_dest[slot] + 1;
      end
    end
  endfunction

  function automatic void check_outputs();
    bit          beat_valid;
    bit          claimed;
    logic [MAX_CHANGES-1:0] expect_mask;
    int          slot;
    bit          settled;

    // A netlist starts from any state, so nothing is judged until the first
    // core reset has been held long enough to reach every output register.
    reset_low_run = rst_n ? 0 : reset_low_run + 1;
    if (reset_low_run >= RESET_SETTLE) begin
      reset_acted = 1'b1;
    end
    if (!reset_acted) begin
      return;
    end

    // known control outputs after reset
    settled = cycle - reset_high_cycle > RESET_SETTLE && rst_n;
    if (settled && ($isunknown(op_ready) || $isunknown(fma_valid))) begin
      fail($sformatf("unknown control output: op_ready %b fma_valid %b", op_ready, fma_valid));
    end

    if (fma_valid !== 4'h0 && fma_valid !== 4'hF) begin
      fail($sformatf("fma_valid bits differ: %b", fma_valid));
    end
    beat_valid = fma_valid === 4'hF;
    busy_history[cycle % HISTORY] = beat_valid;
    if (!beat_valid
        && (fma_a_data !== '0 || fma_b_data !== '0)) begin
      fail("FMA data not zero without fma_valid");
    end

    // in core reset
    if (!rst_n && cycle - reset_low_cycle > RESET_SETTLE) begin
      if (beat_valid) begin
        fail("destination beat while the core is in reset");
      end
      if (op_ready === 1'b1) begin
        fail("op_ready high while the core is in reset");
      end
      return;
    end

    claimed = 1'b0;
    for (int id = oldest_id; id < next_id; id++) begin
      slot = slot_of(id);
      if (op_abandoned[slot] || op_done[slot]) begin
        continue;
      end
      expect_mask = expecting(slot);
      if (expect_mask == '0) begin
        continue;
      end
      if (beat_valid && !claimed) begin
        claimed = 1'b1;
        op_map_mask[slot] = expect_mask;
        if (op_first_dest[slot] < 0) begin
          op_first_dest[slot] = cycle;
          first_dest_by_id[id % HISTORY] = cycle;
        end
        op_last_dest[slot] = cycle;
        last_dest_by_id[id % HISTORY] = cycle;
        check_beat(id);
        begin
          fma_beat_t beat;
          beat.id             = id;
          beat.register_index = (int'(op_decoded[slot].vd) + op_next_dest[slot]) % 32;
          beat.due            = cycle + credit_delay_min + random_below(credit_delay_max - credit_delay_min + 1);
          fma_queue.push_back(beat);
        end
        op_next_dest[slot]++;
        if (op_next_dest[slot] == int'(op_decoded[slot].registers)) begin
          complete_op(id);
        end
      end else begin
        op_map_mask[slot] = op_map_mask[slot] & ~expect_mask;
        if (op_map_mask[slot] == '0) begin
          fail($sformatf("operation %0d (func %0d size %0d) destination beat %0d missing in its cycle",
                         id, op_decoded[slot].func, op_decoded[slot].registers, op_next_dest[slot]));
          op_abandoned[slot] = 1'b1;
        end
      end
    end
    if (beat_valid && !claimed && cycle - reset_low_cycle > RESET_SETTLE) begin
      fail("destination beat that no operation expects");
    end

    // retire finished operations
    while (oldest_id < next_id && (op_done[slot_of(oldest_id)] || op_abandoned[slot_of(oldest_id)])) begin
      oldest_id++;
    end
  endfunction

  // ------------------------------------------------------------------------
  // Sample phase
  // ------------------------------------------------------------------------
  task automatic sample_cycle();
    int       returned_before;
    pending_t kept [$];

    check_outputs();

    // op_ready only after the same operation has been held two cycles
    if (reset_acted && op_ready === 1'b1 && rst_n) begin
      if (!(valid_before[0] && valid_before[1] && data_before[0] === data_before[1]
            && (!op_valid || op_data === data_before[0]))) begin
        fail("op_ready high without the same operation on the port in the two cycles before");
      end
    end
    valid_before[1] = valid_before[0];
    data_before[1]  = data_before[0];
    valid_before[0] = op_valid;
    data_before[0]  = op_data;

    if (reset_acted && op_valid && op_ready === 1'b1) begin
      returned_before = returned_total - (fma_credit ? 1 : 0);
      accept_op(op_data, returned_before);
      offering = 1'b0;
    end

    // FMA writes, seen by the register file from the next cycle
    foreach (pending[index]) begin
      if (pending[index].write == cycle) begin
        registers[pending[index].register_index] = new_register_value();
      end
      if (pending[index].credit < 0 || cycle <= pending[index].credit + FMA_WRITE_DELAY + 1) begin
        kept.push_back(pending[index]);
      end
    end
    pending = kept;
  endtask

  // ------------------------------------------------------------------------
  // Cycle loop
  // ------------------------------------------------------------------------
  real period_ns;

  initial begin
    rst_n      = 1'b0;
    op_valid   = 1'b0;
    op_data    = '0;
    src_valid  = 1'b0;
    src_a_data = '0;
    src_b_data = '0;
    fma_credit = 1'b0;
    map_list[0]  = 8'(RESET_BANK_MAP);
    mode_list[0] = 8'h00;
    gap_left     = -1;
    valid_before[0] = 1'b0;
    valid_before[1] = 1'b0;
    for (int index = 0; index < PLAN; index++) begin
      plan_cycle[index] = -1000;
    end
    for (int index = 0; index < 32; index++) begin
      register_writer[index] = -1;
      register_credit[index] = -1000;
    end
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.893;
    end
    trace = $test$plusargs("trace");

    forever begin
      @(posedge clk);
      #(DRIVE_DELAY);
      cycle++;
      drive_cycle();
      #(period_ns - DRIVE_DELAY - SAMPLE_MARGIN);
      sample_cycle();
    end
  end

endmodule
