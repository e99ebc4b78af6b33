// ==========================================================================
// opn_tb.sv: self-checking top-level testbench of opn_top
// ==========================================================================

`timescale 1ns/1ps

module opn_tb;

  import opn_pkg::*;
  import opn_model_pkg::*;

  // ------------------------------------------------------------------------
  // Bench constants
  // ------------------------------------------------------------------------
  localparam real RING_PERIOD   = 5.0;
  localparam real RING_PHASE    = 1.37;
  localparam int  DRAIN_BOUND   = 48;
  localparam int  STATUS_POLLS  = 40;
  localparam int  STATUS_BURST  = 12;
  localparam int  ACROSS_RESET  = 12;
  localparam real WATCHDOG_NS   = 20000.0;

  localparam int STATUS_CORE_READY    = 0;
  localparam int STATUS_CONFIG_BUSY   = 1;
  localparam int STATUS_SNAP_BUSY     = 2;
  localparam int STATUS_SNAP_DONE     = 3;
  localparam int STATUS_MAP_REFUSED   = 4;
  localparam int STATUS_PLAN_MISMATCH = 5;
  localparam int STATUS_SNAP_FAILED   = 6;

  // ------------------------------------------------------------------------
  // Design under test
  // ------------------------------------------------------------------------
  logic                   clk;
  logic                   rst_n;
  logic                   op_valid;
  logic                   op_ready;
  logic [95:0]            op_data;
  logic                   src_valid;
  logic [511:0]           src_a_data;
  logic [511:0]           src_b_data;
  logic [3:0]             fma_valid;
  logic [511:0]           fma_a_data;
  logic [511:0]           fma_b_data;
  logic                   fma_credit;
  logic                   ring_clk;
  logic                   ring_rst_n;
  logic [7:0]             ring_in;
  logic [7:0]             ring_out;
  logic [SCAN_CHAINS-1:0] scan_out;

  opn_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_data    (op_data),
    .src_valid  (src_valid),
    .src_a_data (src_a_data),
    .src_b_data (src_b_data),
    .fma_valid  (fma_valid),
    .fma_a_data (fma_a_data),
    .fma_b_data (fma_b_data),
    .fma_credit (fma_credit),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  opn_tb_core u_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_data    (op_data),
    .src_valid  (src_valid),
    .src_a_data (src_a_data),
    .src_b_data (src_b_data),
    .fma_valid  (fma_valid),
    .fma_a_data (fma_a_data),
    .fma_b_data (fma_b_data),
    .fma_credit (fma_credit)
  );

  opn_tb_ring u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  real period_ns;
  real clock_high;
  real clock_low;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.893;
    end
    clock_high = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clock_low  = period_ns - clock_high;
    clk = 1'b0;
    #0.5;
    forever begin
      clk = 1'b1;
      #(clock_high);
      clk = 1'b0;
      #(clock_low);
    end
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD / 2.0);
      ring_clk = 1'b0;
      #(RING_PERIOD / 2.0);
    end
  end

  // ------------------------------------------------------------------------
  // Bench errors and watchdog
  // ------------------------------------------------------------------------
  int    errors = 0;
  string test;
  int    seed_value;

  function automatic void fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", u_core.cycle, message);
  endfunction

  function automatic int total_errors();
    return errors + u_core.errors + u_ring.errors;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    $display("ERROR watchdog: run not finished after %0.0f ns", WATCHDOG_NS);
    $display("BENCH FAIL");
    $finish;
  end

  // ------------------------------------------------------------------------
  // Operation words
  // ------------------------------------------------------------------------
  function automatic logic [95:0] make_op(input int func, input int sew, input int rm, input bit shift_vec,
                                          input int shift, input int size, input int vd, input int vs1,
                                          input int vs2, input bit vs1_used);
    logic [95:0] word;

    word = {32'(u_core.random64()), u_core.random64()};
    word[3:0]   = 4'(func);
    word[5:4]   = 2'(sew);
    word[8:6]   = 3'(rm);
    word[9]     = shift_vec;
    word[15:10] = 6'(shift);
    word[17:16] = 2'(size);
    word[22:18] = 5'(vd);
    word[27:23] = 5'(vs1);
    word[32:28] = 5'(vs2);
    word[33]    = vs1_used;
    return word;
  endfunction

  // A legal rounding mode field for the function, the defaults included
  function automatic int random_rm(input int func);
    int choice;
    choice = u_core.random_below(8);
    if (func == FUNC_NARROW_CLIPU || func == FUNC_NARROW_CLIP) begin
      return choice >= 4 && choice < 6 ? choice + 2 : choice;
    end
    return choice;
  endfunction

  function automatic logic [95:0] random_op(input int func, input int size);
    int  vd;
    int  vs1;
    int  vs2;
    bit  shift_vec;
    bit  vs1_used;

    vd        = u_core.random_below(32);
    vs1       = u_core.random_below(32);
    vs2       = u_core.random_below(32);
    shift_vec = u_core.random_below(2) == 1;
    vs1_used  = u_core.random_below(2) == 1;
    if (func >= FUNC_NARROW_SRL && func <= FUNC_NARROW_CLIP && shift_vec) begin
      vs1_used = 1'b1;
    end
    return make_op(func, u_core.random_below(4), random_rm(func), shift_vec, u_core.random_below(64), size,
                   vd, vs1, vs2, vs1_used);
  endfunction

  // Widening multiply-accumulate on a four-register group
  function automatic logic [95:0] widen_group_op(input int index);
    int funcs [5];
    funcs = '{FUNC_WIDEN_FP16, FUNC_WIDEN_SEXT, FUNC_WIDEN_ZEXT, FUNC_WIDEN_BF16, FUNC_WIDEN_FP32};
    return make_op(funcs[u_core.random_below(5)], u_core.random_below(4), u_core.random_below(8), 1'b0, 0, 3,
                   index % 2 == 0 ? 16 : 24, 4 * u_core.random_below(2) + 8, 4 * u_core.random_below(2), 1'b1);
  endfunction

  // Mixed traffic that reads only v0 to v15 and writes v16 to v31
  function automatic logic [95:0] traffic_op(input int index);
    int func;
    int size;

    case (u_core.random_below(6))
      0, 1: begin
        func = FUNC_WIDEN_SEXT + u_core.random_below(5);
        size = 2 + u_core.random_below(2);
      end
      2: begin
        func = FUNC_NARROW_FP16 + u_core.random_below(3);
        size = u_core.random_below(3);
      end
      3: begin
        func = FUNC_NARROW_SRL + u_core.random_below(4);
        size = u_core.random_below(3);
      end
      default: begin
        func = u_core.random_below(2) == 0 ? FUNC_PASS : 13 + u_core.random_below(3);
        size = u_core.random_below(4);
      end
    endcase
    return make_op(func, u_core.random_below(4), u_core.random_below(2) == 0 ? 7 : random_rm(func),
                   func >= FUNC_NARROW_SRL && func <= FUNC_NARROW_CLIP && u_core.random_below(2) == 1,
                   u_core.random_below(64), size, 16 + 8 * (index % 2), 8, 4 * u_core.random_below(2), 1'b1);
  endfunction

  // ------------------------------------------------------------------------
  // Ring helpers
  // ------------------------------------------------------------------------
  task automatic read_status(output logic [7:0] status, input int not_ready = 0);
    u_ring.read_register(RING_STATUS, status, not_ready);
    if (status[7] !== 1'b0) begin
      fail($sformatf("STATUS bit 7 reads %b", status[7]));
    end
    if (status[STATUS_MAP_REFUSED] !== u_ring.map_refused) begin
      fail($sformatf("STATUS %h, MAP_REFUSED expected %b", status, u_ring.map_refused));
    end
  endtask

  // Polls STATUS until the masked bits take the value
  task automatic wait_status(input logic [7:0] mask, input logic [7:0] value, output logic [7:0] status);
    for (int poll = 0; poll < STATUS_POLLS; poll++) begin
      read_status(status);
      if ((status & mask) == value) begin
        return;
      end
    end
    fail($sformatf("STATUS %h never reached %h under mask %h", status, value, mask));
  endtask

  // Configuration write, then wait until the core holds it
  task automatic write_config(input logic [3:0] address, input logic [7:0] value);
    logic [7:0] status;
    logic [7:0] bank_map;
    logic [7:0] round_mode;

    bank_map   = address == RING_BANK_MAP && map_legal(value) ? value : u_ring.expected_map;
    round_mode = address == RING_ROUND_MODE ? value : u_ring.expected_mode;
    u_core.config_change(bank_map, round_mode);
    u_ring.write_register(address, value);
    wait_status(8'(1 << STATUS_CONFIG_BUSY), 8'h00, status);
    u_core.config_settled();
  endtask

  logic [7:0] last_snapshot = 8'h00;

  function automatic int saturated(input int count);
    return count > 255 ? 255 : count;
  endfunction

  // STATUS read in back-to-back frames while a snapshot completes. SNAP_DONE
  // never shows beside SNAP_BUSY, and once set it stays. The lead of the
  // burst alternates so that both phases of the frames are sampled.
  int snapshots = 0;

  task automatic watch_snapshot();
    logic [7:0] values [STATUS_BURST];
    bit         done_seen;

    u_ring.read_burst(RING_STATUS, snapshots % 2, values);
    snapshots++;
    done_seen = 1'b0;
    foreach (values[index]) begin
      if (values[index][7] !== 1'b0 || values[index][STATUS_MAP_REFUSED] !== u_ring.map_refused) begin
        fail($sformatf("STATUS %h in a snapshot", values[index]));
      end
      if (values[index][STATUS_SNAP_BUSY] && values[index][STATUS_SNAP_DONE]) begin
        fail($sformatf("STATUS %h: SNAP_DONE while the snapshot is in flight", values[index]));
      end
      if (done_seen && (values[index][STATUS_SNAP_BUSY] || !values[index][STATUS_SNAP_DONE])) begin
        fail($sformatf("STATUS %h after SNAP_DONE was seen", values[index]));
      end
      done_seen = done_seen || values[index][STATUS_SNAP_DONE];
    end
  endtask

  // Counter snapshot; the counters must lie between the two bounds
  task automatic snapshot(input int lower, input bit traffic);
    logic [7:0] status;
    logic [7:0] count;
    logic [7:0] first;
    int         upper;

    u_ring.write_register(RING_SNAPSHOT, 8'(u_core.random64()));
    watch_snapshot();
    wait_status(8'(1 << STATUS_SNAP_BUSY) | 8'(1 << STATUS_SNAP_DONE), 8'(1 << STATUS_SNAP_DONE), status);
    upper = traffic ? u_core.conflict_accepted : lower;
    if (status[STATUS_SNAP_FAILED] !== 1'b0 || status[STATUS_PLAN_MISMATCH] !== 1'b0) begin
      fail($sformatf("STATUS after a snapshot %h: SNAP_FAILED or PLAN_MISMATCH set", status));
    end
    for (int pair = 0; pair < 4; pair++) begin
      u_ring.read_register(4'(RING_CONFLICTS + pair), count);
      if (pair == 0) begin
        first = count;
      end
      if (count !== first) begin
        fail($sformatf("CONFLICTS_%0d %0d differs from CONFLICTS_0 %0d", pair, count, first));
      end
      if (int'(count) < saturated(lower) || int'(count) > saturated(upper)) begin
        fail($sformatf("CONFLICTS_%0d %0d outside %0d to %0d", pair, count, saturated(lower), saturated(upper)));
      end
    end
    last_snapshot = first;
    $display("snapshot: conflicts %0d, expected %0d to %0d", first, saturated(lower), saturated(upper));
  endtask

  // ------------------------------------------------------------------------
  // Start-up
  // ------------------------------------------------------------------------
  task automatic start_up();
    logic [7:0] status;

    fork
      u_core.core_reset(20);
      u_ring.ring_reset(4);
    join
    wait_status(8'(1 << STATUS_CORE_READY) | 8'(1 << STATUS_CONFIG_BUSY), 8'(1 << STATUS_CORE_READY), status);
    if (status !== 8'h01) begin
      fail($sformatf("STATUS after reset %h, expected 01", status));
    end
    u_core.wait_cycles(4);
  endtask

  // ------------------------------------------------------------------------
  // Workload
  // ------------------------------------------------------------------------
  task automatic run_workload();
    int operations;
    int first_busy;
    int last_busy;
    int idle_cycles;

    operations = 300;
    u_core.idle_data_random = 1'b0;
    for (int index = 0; index < operations; index++) begin
      u_core.push_op(widen_group_op(index));
    end
    u_core.wait_idle(operations * 12);

    // south port busy from the third operation to the third last
    first_busy  = u_core.first_dest_by_id[u_core.epoch_start_id + 2];
    last_busy   = u_core.last_dest_by_id[u_core.epoch_start_id + operations - 3];
    idle_cycles = 0;
    for (int cycle = first_busy; cycle <= last_busy; cycle++) begin
      if (!u_core.busy_at(cycle)) begin
        idle_cycles++;
      end
    end
    if (first_busy < 0 || last_busy <= first_busy || idle_cycles != 0) begin
      fail($sformatf("south port idle in %0d cycles of the steady state %0d to %0d", idle_cycles, first_busy, last_busy));
    end
    $display("steady state: cycles %0d to %0d, %0d idle", first_busy, last_busy, idle_cycles);
    $display("FIGURE latency_cycles %0d", u_core.max_latency);
    $display("FIGURE widen_group_cycles %0d", u_core.widen_group_max);
    $display("FIGURE cycles %0d", u_core.cycle);
    if (u_core.widen_group_max != 8 || u_core.widen_group_min != 8) begin
      fail($sformatf("widening group delivered in %0d to %0d cycles, specified 8", u_core.widen_group_min, u_core.widen_group_max));
    end
  endtask

  // ------------------------------------------------------------------------
  // Every class, function, size and rounding mode
  // ------------------------------------------------------------------------
  task automatic run_classes();
    logic [7:0] status;

    u_core.edge_values = 1'b1;
    u_core.fill_registers();
    u_core.credit_delay_min  = 1;
    u_core.credit_delay_max  = 4;
    u_core.write_delay_early = 1'b1;
    write_config(RING_ROUND_MODE, 8'((seed_value % 4) << 3 | (seed_value % 6)));
    // every rounding mode field of each function over the four rounds
    for (int round = 0; round < 4; round++) begin
      for (int func = 0; func < 16; func++) begin
        for (int size = 0; size < 4; size++) begin
          logic [95:0] word;
          int          modes [6];
          modes = '{0, 1, 2, 3, 6, 7};
          word = random_op(func, size);
          word[5:4] = 2'(round);
          word[8:6] = func == FUNC_NARROW_CLIPU || func == FUNC_NARROW_CLIP ? 3'(modes[(4 * round + size) % 6])
                                                                           : 3'(4 * round + size);
          u_core.push_op(word, u_core.random_below(3) == 0 ? u_core.random_below(4) : 0);
        end
      end
    end
    u_core.wait_idle(6000);
    write_config(RING_ROUND_MODE, 8'(((seed_value + 1) % 4) << 3 | ((seed_value + 3) % 6)));
    for (int index = 0; index < 100; index++) begin
      u_core.push_op(random_op(u_core.random_below(16), u_core.random_below(4)));
    end
    u_core.wait_idle(4000);
    read_status(status);
  endtask

  // ------------------------------------------------------------------------
  // Directed edge cases
  // ------------------------------------------------------------------------
  function automatic logic [63:0] directed_word(input int func, input int index);
    logic [63:0] words [16];
    case (func)
      FUNC_WIDEN_FP16: words = '{64'h0000_8000_0001_8001, 64'h03FF_0200_83FF_0400, 64'h7C00_FC00_7C01_FE00,
                                 64'h7BFF_FBFF_3C00_BC00, 64'h7E00_7FFF_FD00_0000, 64'h0001_0002_0003_0004,
                                 64'h3555_C000_4000_0401, 64'h8400_8000_03FE_0010, 64'h0000_0000_0000_0000,
                                 64'hFFFF_7C00_0001_03FF, 64'h0400_07FF_0800_0FFF, 64'h3BFF_3C01_5640_D640,
                                 64'h0100_0080_0040_0020, 64'h8001_8002_8200_83FF, 64'h7BFE_7A00_7800_7400,
                                 64'hFC01_FC00_7C00_0000};
      FUNC_WIDEN_BF16: words = '{64'h0000_8000_0001_8001, 64'h007F_0040_807F_0080, 64'h7F80_FF80_7F81_FFC0,
                                 64'h7F7F_FF7F_3F80_BF80, 64'h7FC0_7FFF_FF81_0000, 64'h0001_0002_0003_0004,
                                 64'h3EAB_C000_4000_0081, 64'h8080_8000_007E_0010, 64'h0000_0000_0000_0000,
                                 64'hFFFF_7F80_0001_007F, 64'h0080_00FF_0100_01FF, 64'h3F7F_3F81_4248_C248,
                                 64'h0040_0020_0010_0008, 64'h8001_8002_8040_807F, 64'h7F7E_7F00_7E80_7E00,
                                 64'hFF81_FF80_7F80_0000};
      FUNC_WIDEN_FP32: words = '{64'h0000_0000_8000_0000, 64'h0000_0001_8000_0001, 64'h007F_FFFF_0040_0000,
                                 64'h0080_0000_8080_0000, 64'h7F7F_FFFF_FF7F_FFFF, 64'h7F80_0000_FF80_0000,
                                 64'h7F80_0001_7FC0_0000, 64'hFFFF_FFFF_7FBF_FFFF, 64'h3F80_0000_BF80_0000,
                                 64'h0000_0002_0000_0003, 64'h3EAA_AAAB_4049_0FDB, 64'h0012_3456_8065_4321,
                                 64'h00FF_FFFF_0100_0000, 64'h7F00_0000_0080_0001, 64'h8000_0080_0000_0100,
                                 64'h4F80_0000_CF00_0000};
      FUNC_NARROW_FP16: words = '{64'h477F_F000_477F_EFFF, 64'hC77F_F000_477F_F001, 64'h3300_0000_3300_0001,
                                  64'h387F_C000_3880_0000, 64'h7F80_0000_FF80_0000, 64'h7FC0_0001_7F80_0001,
                                  64'h0000_0001_8000_0001, 64'h3F80_1000_3F80_3000, 64'h3F80_0FFF_3F80_1001,
                                  64'h0000_0000_8000_0000, 64'h3380_0000_B380_0000, 64'h3400_0000_33C0_0000,
                                  64'h4780_0000_C780_0000, 64'h387F_E000_387F_F000, 64'h4B80_0001_C000_1000,
                                  64'h7F7F_FFFF_FF7F_FFFF};
      FUNC_NARROW_BF16: words = '{64'h3F80_8000_3F81_8000, 64'h7F7F_8000_FF7F_8000, 64'h7F7F_7FFF_7F7F_FFFF,
                                  64'h0000_8000_8000_8000, 64'h0000_8001_0001_8000, 64'h7F80_0000_FF80_0000,
                                  64'h7FC0_0001_7F80_0001, 64'h0000_0001_8000_0001, 64'h0080_0000_007F_FFFF,
                                  64'h3F80_7FFF_3F80_8001, 64'h0000_0000_8000_0000, 64'h3F81_7FFF_BF81_8000,
                                  64'h007F_8000_807F_8000, 64'h4049_0FDB_C049_0FDB, 64'h0000_C000_8000_4000,
                                  64'hFFFF_FFFF_7FFF_FFFF};
      FUNC_NARROW_FP32: words = '{64'h47EF_FFFF_F000_0000, 64'h47EF_FFFF_E000_0000, 64'hC7EF_FFFF_F000_0000,
                                  64'h36A0_0000_0000_0000, 64'h3690_0000_0000_0000, 64'h3690_0000_0000_0001,
                                  64'h0000_0000_0000_0001, 64'h8000_0000_0000_0001, 64'h7FF0_0000_0000_0001,
                                  64'hFFF0_0000_0000_0000, 64'h3FF0_0000_1000_0000, 64'h3FF0_0000_3000_0000,
                                  64'h380F_FFFF_F000_0000, 64'h3810_0000_0000_0000, 64'h7FEF_FFFF_FFFF_FFFF,
                                  64'h47F0_0000_0000_0000};
      default: words = '{64'h8000_0000_0000_0000, 64'h7FFF_FFFF_FFFF_FFFF, 64'hFFFF_FFFF_FFFF_FFFF,
                          64'h0000_0000_0000_0001, 64'h8080_8080_8080_8080, 64'h7F7F_7F7F_7F7F_7F7F,
                          64'h8000_8000_8000_8000, 64'h7FFF_7FFF_7FFF_7FFF, 64'h8000_0000_7FFF_FFFF,
                          64'h0180_FE80_0180_FE80, 64'h0003_FFFD_0002_FFFE, 64'hFF80_007F_FF7F_0080,
                          64'h5555_5555_AAAA_AAAA, 64'h0000_0000_0000_0000, 64'h0001_8000_0000_8001,
                          64'hFFFF_8000_0000_7FFF};
    endcase
    return words[index % 16];
  endfunction

  // Shift amounts: zero, the maximum, one and random
  function automatic logic [511:0] directed_shifts(input int pattern);
    logic [511:0] value;
    value = {u_core.random64(), u_core.random64(), u_core.random64(), u_core.random64(),
             u_core.random64(), u_core.random64(), u_core.random64(), u_core.random64()};
    case (pattern)
      0: value = '0;
      1: value = '1;
      2: value = {64{8'h01}};
      default: begin
      end
    endcase
    return value;
  endfunction

  task automatic run_edges();
    int funcs [12];
    int modes;
    logic [511:0] value;

    funcs = '{FUNC_WIDEN_FP16, FUNC_WIDEN_BF16, FUNC_WIDEN_FP32, FUNC_NARROW_FP16, FUNC_NARROW_BF16,
              FUNC_NARROW_FP32, FUNC_WIDEN_SEXT, FUNC_WIDEN_ZEXT, FUNC_NARROW_SRL, FUNC_NARROW_SRA,
              FUNC_NARROW_CLIPU, FUNC_NARROW_CLIP};
    u_core.credit_delay_min = 2;
    u_core.credit_delay_max = 3;
    foreach (funcs[entry]) begin
      // v0 to v7 hold the directed words, v8 to v11 shift amounts
      for (int register_index = 0; register_index < 8; register_index++) begin
        for (int lane = 0; lane < 8; lane++) begin
          value[64*lane +: 64] = directed_word(funcs[entry], register_index * 8 + lane * 3);
        end
        u_core.set_register(register_index, value);
      end
      for (int pattern = 0; pattern < 4; pattern++) begin
        u_core.set_register(8 + pattern, directed_shifts(pattern));
      end
      modes = funcs[entry] >= FUNC_NARROW_FP16 ? 8 : (funcs[entry] >= FUNC_NARROW_CLIPU ? 4 : 1);
      for (int mode = 0; mode < modes; mode++) begin
        for (int sew = 0; sew < 4; sew++) begin
          if (funcs[entry] >= FUNC_NARROW_SRL && funcs[entry] <= FUNC_NARROW_CLIP) begin
            // scalar shifts 0 and the maximum, then vector shifts
            u_core.push_op(make_op(funcs[entry], sew, mode, 1'b0, 0, 3, 16, 0, 0, 1'b1));
            u_core.push_op(make_op(funcs[entry], sew, mode, 1'b0, 63, 3, 20, 0, 4, 1'b1));
            u_core.push_op(make_op(funcs[entry], sew, mode, 1'b0, sew == 0 ? 7 : 1, 2, 24, 0, 2, 1'b1));
            u_core.push_op(make_op(funcs[entry], sew, mode, 1'b1, 0, 3, 26, 8 + 2 * (sew % 2), 0, 1'b1));
          end else if (sew == 0 || funcs[entry] == FUNC_WIDEN_SEXT || funcs[entry] == FUNC_WIDEN_ZEXT) begin
            u_core.push_op(make_op(funcs[entry], sew, mode, 1'b0, 0, 3, 16, 4, 0, 1'b1));
            u_core.push_op(make_op(funcs[entry], sew, mode, 1'b0, 0, 3, 24, 0, 4, 1'b1));
          end
        end
      end
      u_core.wait_idle(3000);
    end

    // FP narrowing with the ring's default of every mode
    for (int mode = 0; mode < 6; mode++) begin
      for (int register_index = 0; register_index < 8; register_index++) begin
        for (int lane = 0; lane < 8; lane++) begin
          value[64*lane +: 64] = directed_word(FUNC_NARROW_FP16 + register_index % 3, register_index + lane * 5);
        end
        u_core.set_register(register_index, value);
      end
      write_config(RING_ROUND_MODE, 8'(mode | (mode % 4) << 3));
      for (int func = FUNC_NARROW_SRL; func <= FUNC_NARROW_FP32; func++) begin
        u_core.push_op(make_op(func, mode % 3, 7, 1'b0, 5, 2, 16 + 4 * (func % 2), 0, 0, 1'b1));
      end
      u_core.wait_idle(2000);
    end

    sticky_sweep(FUNC_NARROW_FP32, 32 * STICKY_PLACES);
    sticky_sweep(FUNC_NARROW_FP16, 32 * STICKY_PLACES_FP32);
  endtask

  // ------------------------------------------------------------------------
  // Results below the normal range
  // ------------------------------------------------------------------------
  // Pattern p shifts by p / places and sets one fraction bit chosen by
  // p % places: each kept bit, the round bit, none, or a bit below the round
  // position. Round-to-odd makes every lost bit visible.
  localparam int STICKY_PLACES      = 28;
  localparam int STICKY_PLACES_FP32 = 14;

  function automatic logic [31:0] sticky_fp32(input int pattern, input int distances);
    logic [31:0] word;
    int          distance;
    int          place;

    distance = (pattern / STICKY_PLACES_FP32) % distances;
    place    = pattern % STICKY_PLACES_FP32;
    word     = 32'(u_core.random64()) & 32'h8000_0000;
    word[30:23] = 8'(distance == 0 ? 120 : 113 - distance);
    if (place < 11) begin
      word[12 + place] = 1'b1;
    end else if (place > 11) begin
      word[6 * (place - 12)] = 1'b1;
    end
    return word;
  endfunction

  function automatic logic [63:0] sticky_word(input int func, input int pattern);
    logic [63:0] word;
    int          distance;
    int          place;

    // FP32 to FP16: the low element takes the wide path (shifts to 31), the
    // high one the narrow path (shifts to 15)
    if (func != FUNC_NARROW_FP32) begin
      return {sticky_fp32(pattern, 16), sticky_fp32(pattern, 32)};
    end
    distance = pattern / STICKY_PLACES;
    place    = pattern % STICKY_PLACES;
    word     = u_core.random64() & 64'h8000_0000_0000_0000;
    word[62:52] = 11'(distance == 0 ? 900 : 897 - distance);
    if (place < 24) begin
      word[28 + place] = 1'b1;
    end else if (place > 24) begin
      word[9 * (place - 25)] = 1'b1;
    end
    return word;
  endfunction

  // Each pattern fills sixteen consecutive words, one in every lane of an
  // even and an odd wide register, so it passes every lane and operand.
  // Three operations read v0 to v23 and write v24 to v31.
  task automatic sticky_sweep(input int func, input int patterns);
    logic [511:0] value;
    int           slot;

    for (int first = 0; first < 16 * patterns; first += 192) begin
      for (int register_index = 0; register_index < 24; register_index++) begin
        for (int lane = 0; lane < 8; lane++) begin
          slot = first + 8 * register_index + lane;
          value[64*lane +: 64] = sticky_word(func, (slot / 16) % patterns);
        end
        u_core.set_register(register_index, value);
      end
      for (int op = 0; op < 3; op++) begin
        u_core.push_op(make_op(func, 0, MODE_ROD, 1'b0, 0, 2, 24 + 4 * (op % 2), 0, 8 * op, 1'b1));
      end
      u_core.wait_idle(400);
    end
  endtask

  // ------------------------------------------------------------------------
  // Bank conflicts and counters
  // ------------------------------------------------------------------------
  task automatic conflict_traffic(input int count);
    for (int index = 0; index < count; index++) begin
      case (index % 6)
        4: u_core.push_op(traffic_op(index));
        default: u_core.push_op(make_op(FUNC_WIDEN_SEXT + u_core.random_below(5), u_core.random_below(4),
                                        u_core.random_below(8), 1'b0, 0, index % 4, 16 + 8 * (index % 2),
                                        8 + u_core.random_below(4), u_core.random_below(8), 1'b1));
      endcase
    end
    u_core.wait_idle(4000);
  endtask

  task automatic run_conflicts();
    logic [7:0] maps [7];
    logic [7:0] shared [7];
    logic [7:0] status;
    logic [7:0] value;

    maps = '{8'h50, 8'hE0, 8'hA4, 8'h44, 8'h14, 8'h05, 8'hE4};
    foreach (maps[index]) begin
      write_config(RING_BANK_MAP, maps[index]);
      conflict_traffic(18);
      snapshot(u_core.conflict_done, 1'b0);
      $display("bank map %h: conflict stall cycles %0d", maps[index], u_core.conflict_done);
    end

    // Each bank shared by two slots, with each of slots 0, 1 and 2 as the
    // lower one, so that a second write follows every first one
    shared = '{8'h0F, 8'hA5, 8'hFA, 8'h11, 8'h66, 8'hBB, 8'hCC};
    foreach (shared[index]) begin
      write_config(RING_BANK_MAP, shared[index]);
      conflict_traffic(6);
    end
    snapshot(u_core.conflict_done, 1'b0);

    // refused map keeps the old one
    write_config(RING_BANK_MAP, 8'h50);
    u_ring.write_register(RING_BANK_MAP, 8'h00, 2);
    read_status(status);
    if (status[STATUS_MAP_REFUSED] !== 1'b1) begin
      fail($sformatf("STATUS %h after a refused map write, MAP_REFUSED clear", status));
    end
    u_ring.read_register(RING_BANK_MAP, value);
    u_ring.write_register(RING_BANK_MAP, 8'h15, 2);
    u_ring.write_register(RING_BANK_MAP, 8'hFF, 2);
    u_ring.write_register(RING_ROUND_MODE, u_ring.expected_mode);
    wait_status(8'(1 << STATUS_CONFIG_BUSY), 8'h00, status);
    if (status[STATUS_MAP_REFUSED] !== 1'b1) begin
      fail($sformatf("STATUS %h: a ROUND_MODE write cleared MAP_REFUSED", status));
    end
    conflict_traffic(12);
    write_config(RING_BANK_MAP, 8'hE0);
    read_status(status);
    if (status[STATUS_MAP_REFUSED] !== 1'b0) begin
      fail($sformatf("STATUS %h after a legal map write, MAP_REFUSED set", status));
    end

    // saturation at 255
    write_config(RING_BANK_MAP, 8'h50);
    for (int index = 0; index < 36; index++) begin
      u_core.push_op(widen_group_op(index));
    end
    u_core.wait_idle(3000);
    snapshot(u_core.conflict_done, 1'b0);
    if (u_core.conflict_done <= 255) begin
      fail("saturation case ended below 255 conflict cycles");
    end
    write_config(RING_BANK_MAP, 8'hE4);
  endtask

  // ------------------------------------------------------------------------
  // Credit return
  // ------------------------------------------------------------------------
  task automatic run_credits();
    int start;
    int slow_cycles;
    int full_cycles;

    u_core.credit_delay_min  = 1;
    u_core.credit_delay_max  = 14;
    u_core.write_delay_early = 1'b1;
    for (int index = 0; index < 60; index++) begin
      u_core.push_op(traffic_op(index), u_core.random_below(2));
    end
    u_core.wait_idle(4000);

    // eight credits in circulation
    u_core.credit_delay_min = 2;
    u_core.credit_delay_max = 2;
    u_core.credit_withhold  = FMA_CREDITS - 8;
    start = u_core.cycle;
    for (int index = 0; index < 30; index++) begin
      u_core.push_op(widen_group_op(index));
    end
    u_core.wait_idle(4000);
    slow_cycles = u_core.cycle - start;
    u_core.credit_withhold = 0;
    u_core.wait_idle(400);

    start = u_core.cycle;
    for (int index = 0; index < 30; index++) begin
      u_core.push_op(widen_group_op(index));
    end
    u_core.wait_idle(4000);
    full_cycles = u_core.cycle - start;
    $display("thirty widening groups: %0d cycles with 8 credits, %0d with %0d", slow_cycles, full_cycles, FMA_CREDITS);
    if (slow_cycles <= full_cycles) begin
      fail("eight credits gave no lower rate than the full count");
    end

    // At the count limit: operations three cycles apart until the credits
    // run out, each short of its beats by one
    for (int size = 0; size < 4; size++) begin
      credit_limit(size);
    end

    // One to three credits in circulation, returned at random delays
    u_core.credit_delay_min = 1;
    u_core.credit_delay_max = 3;
    for (int held = FMA_CREDITS - 1; held >= FMA_CREDITS - 3; held--) begin
      u_core.credit_withhold = held;
      for (int index = 0; index < 10; index++) begin
        u_core.push_op(make_op(FUNC_PASS, 0, 0, 1'b0, 0, u_core.random_below(2), 16 + 2 * (index % 8), 0,
                               2 * (index % 8), 1'b1));
      end
      u_core.wait_idle(1500);
      u_core.credit_withhold = 0;
      u_core.wait_idle(200);
    end
  endtask

  // No credit comes back until the last operation has been refused. Single
  // registers bring the count to one below the beats of the last operation,
  // which is offered in the cycle after that acceptance.
  task automatic credit_limit(input int size);
    int singles;
    int accepted_before;

    singles = FMA_CREDITS - (1 << size) + 1;
    u_core.credit_withhold = FMA_CREDITS;
    accepted_before = u_core.accepted;
    for (int index = 0; index < singles; index++) begin
      u_core.push_op(make_op(FUNC_PASS, 0, 0, 1'b0, 0, 0, 16 + index % 16, 0, index % 16, 1'b0));
    end
    u_core.push_op(make_op(FUNC_PASS, 0, 0, 1'b0, 0, size, 8, 0, 0, 1'b0));
    u_core.wait_cycles(3 * singles + 40);
    if (u_core.accepted - accepted_before > singles) begin
      fail($sformatf("%0d operations accepted on %0d credits", u_core.accepted - accepted_before, FMA_CREDITS));
    end
    $display("credit limit: %0d single-register operations accepted, then %0d beats refused",
             u_core.accepted - accepted_before, 1 << size);
    u_core.credit_withhold = 0;
    u_core.wait_idle(600);
  endtask

  // ------------------------------------------------------------------------
  // Register-group hazards
  // ------------------------------------------------------------------------
  task automatic hazard_pair(input logic [95:0] writer, input logic [95:0] reader);
    u_core.last_hazard_slack = 1 << 30;
    u_core.push_op(writer);
    u_core.push_op(reader);
    u_core.wait_idle(600);
    $display("hazard pair: writer v%0d, reader v%0d/v%0d, first beat %0d cycles after the pending write ended",
             writer[22:18], reader[32:28], reader[27:23], u_core.last_hazard_slack);
  endtask

  task automatic run_hazards();
    u_core.credit_delay_min = 2;
    u_core.credit_delay_max = 2;
    for (int round = 0; round < 2; round++) begin
      u_core.write_delay_early = round == 1;
      // widening result read back as the wide pair of a narrowing
      hazard_pair(make_op(FUNC_WIDEN_FP16, 0, 0, 1'b0, 0, 3, 8, 0, 24, 1'b1),
                  make_op(FUNC_NARROW_FP16, 0, 0, 1'b0, 0, 2, 20, 0, 8, 1'b1));
      // last register of the group as operand b
      hazard_pair(make_op(FUNC_WIDEN_SEXT, 1, 0, 1'b0, 0, 3, 16, 0, 24, 1'b1),
                  make_op(FUNC_PASS, 0, 0, 1'b0, 0, 0, 4, 23, 2, 1'b1));
      // wrapping group
      hazard_pair(make_op(FUNC_PASS, 0, 0, 1'b0, 0, 2, 30, 0, 8, 1'b1),
                  make_op(FUNC_WIDEN_ZEXT, 2, 0, 1'b0, 0, 3, 8, 4, 31, 1'b1));
      // narrow shift operand written just before
      hazard_pair(make_op(FUNC_PASS, 0, 0, 1'b0, 0, 1, 12, 0, 0, 1'b1),
                  make_op(FUNC_NARROW_CLIP, 1, 0, 1'b1, 0, 1, 20, 12, 24, 1'b1));
      // in-place operation after one that writes its source
      hazard_pair(make_op(FUNC_WIDEN_BF16, 0, 0, 1'b0, 0, 2, 4, 0, 16, 1'b1),
                  make_op(FUNC_WIDEN_FP16, 0, 0, 1'b0, 0, 2, 4, 4, 5, 1'b1));
      // single register
      hazard_pair(make_op(FUNC_NARROW_FP32, 0, 3, 1'b0, 0, 0, 9, 0, 0, 1'b1),
                  make_op(FUNC_PASS, 0, 0, 1'b0, 0, 0, 1, 0, 9, 1'b0));
    end

    // chained traffic on shared registers
    u_core.write_delay_early = 1'b1;
    u_core.credit_delay_max  = 5;
    for (int index = 0; index < 60; index++) begin
      u_core.push_op(random_op(u_core.random_below(16), u_core.random_below(4)));
    end
    u_core.wait_idle(4000);
    $display("smallest hazard slack %0d cycles", u_core.hazard_slack_min);

    // One pending register read in a group of two, four or eight from every
    // start, once in the first half of the group through operand a and once
    // in the second half through operand b
    u_core.write_delay_early = 1'b0;
    u_core.credit_delay_max  = 2;
    for (int level = 1; level < 4; level++) begin
      for (int start = 0; start < 32; start++) begin
        for (int half = 0; half < 2; half++) begin
          int written;
          written = (start + half * (1 << (level - 1))) % 32;
          u_core.push_op(make_op(FUNC_PASS, 0, 0, 1'b0, 0, 0, written, 0, (written + 16) % 32, 1'b0));
          if (half == 0) begin
            u_core.push_op(make_op(FUNC_PASS, 0, 0, 1'b0, 0, level, (start + 16) % 32, 0, start, 1'b0));
          end else begin
            u_core.push_op(make_op(FUNC_PASS, 0, 0, 1'b0, 0, level, (start + 16) % 32, start, (start + 16) % 32, 1'b1));
          end
          u_core.wait_idle(400);
        end
      end
    end
    $display("group checks done, smallest hazard slack %0d cycles", u_core.hazard_slack_min);
  endtask

  // ------------------------------------------------------------------------
  // Ring traffic in mid-operation
  // ------------------------------------------------------------------------
  bit stop_traffic;

  // Traffic until stop_traffic is set
  task automatic background_traffic();
    int index;
    index = 0;
    while (!stop_traffic) begin
      u_core.push_op(traffic_op(index));
      index++;
      while (u_core.op_queue.size() > 2) begin
        u_core.wait_cycles(1);
      end
    end
    u_core.wait_idle(3000);
  endtask

  task automatic map_change_in_traffic(input logic [7:0] bank_map);
    int settle;
    int accepted_before;

    write_config(RING_BANK_MAP, bank_map);
    settle = u_core.cycle;
    accepted_before = u_core.accepted;
    while (u_core.accepted == accepted_before && u_core.cycle - settle <= DRAIN_BOUND) begin
      u_core.wait_cycles(1);
    end
    if (u_core.cycle - settle > DRAIN_BOUND) begin
      fail($sformatf("no operation accepted within %0d cycles of the map change to %h", DRAIN_BOUND, bank_map));
    end
    $display("bank map %h in force, next acceptance %0d cycles after the transfer", bank_map, u_core.last_accept_cycle - settle);
  endtask

  task automatic run_ring();
    logic [7:0] status;
    logic [7:0] value;
    logic [7:0] response;
    bit         lost;

    u_core.edge_values = 1'b1;
    u_core.fill_registers();
    stop_traffic = 1'b0;
    fork
      background_traffic();
      begin
        u_core.wait_cycles(60);
        u_ring.read_register(RING_BANK_MAP, value);
        u_ring.read_register(RING_ROUND_MODE, value);
        read_status(status);
        if (status[STATUS_CORE_READY] !== 1'b1) begin
          fail($sformatf("STATUS %h in traffic, CORE_READY clear", status));
        end
        snapshot(u_core.conflict_done, 1'b1);

        // frames for no station and frames already answered
        u_ring.transfer(8'h8C, 8'h5A, response, value, lost);
        u_ring.transfer(8'hA0, 8'h33, response, value, lost);
        u_ring.transfer(8'hF1, 8'h07, response, value, lost);

        map_change_in_traffic(8'h50);
        snapshot(u_core.conflict_done, 1'b1);
        map_change_in_traffic(8'hE4);
        map_change_in_traffic(8'hA4);
        write_config(RING_ROUND_MODE, 8'h0B);
        write_config(RING_ROUND_MODE, 8'h14);
        write_config(RING_ROUND_MODE, 8'h01);
        map_change_in_traffic(8'h05);
        snapshot(u_core.conflict_done, 1'b1);
        stop_traffic = 1'b1;
      end
    join
    snapshot(u_core.conflict_done, 1'b0);
    $display("bank map changes seen in the timing %0d, smallest gap from the last old read to acceptance %0d",
             u_core.map_changes_seen, u_core.drain_gap_min);
    if (u_core.map_changes_seen < 3) begin
      fail("fewer than three bank map changes seen in the destination timing");
    end
  endtask

  // ------------------------------------------------------------------------
  // Core reset alone
  // ------------------------------------------------------------------------
  // Core reset with the operation port paused. Operations accepted after it
  // must use the given configuration. A widening operation is offered in
  // the first cycle after the reset and must be accepted once the
  // configuration has arrived. A negative length holds the reset until
  // release_reset is called.
  task automatic reset_with_offers(input int length, input logic [7:0] bank_map, input logic [7:0] round_mode);
    int accepted_before;
    int released;

    u_core.paused = 1'b1;
    u_core.config_change(bank_map, round_mode);
    u_core.config_settled();
    u_core.offer_at_release(make_op(FUNC_WIDEN_FP16, 0, 0, 1'b0, 0, 3, 16, 8, 0, 1'b1));
    u_core.push_op(make_op(FUNC_NARROW_FP16, 0, 7, 1'b0, 0, 2, 24, 8, 0, 1'b1));
    accepted_before = u_core.accepted;
    u_core.core_reset(length < 0 ? 1 << 20 : length);
    released = u_core.cycle;
    u_core.paused = 1'b0;
    while (u_core.accepted == accepted_before && u_core.cycle - released < 600) begin
      u_core.wait_cycles(1);
    end
    if (u_core.accepted == accepted_before) begin
      fail("operation offered at the end of the core reset never accepted");
    end
    $display("core reset of %0d cycles: first operation accepted %0d cycles after release",
             u_core.reset_high_cycle - u_core.reset_low_cycle, u_core.last_accept_cycle - released);
  endtask

  task automatic core_reset_case(input int length, input bit ring_accesses, input logic [7:0] bank_map);
    logic [7:0] status;
    logic [7:0] value;

    write_config(RING_BANK_MAP, bank_map);
    write_config(RING_ROUND_MODE, 8'h11);
    stop_traffic = 1'b0;
    fork
      background_traffic();
      begin
        u_core.wait_cycles(150);
        fork
          reset_with_offers(length, ring_accesses ? 8'hE4 : u_ring.expected_map,
                            ring_accesses ? 8'h0A : u_ring.expected_mode);
          if (ring_accesses) begin
            u_ring.wait_ring_cycles(4);
            read_status(status);
            if (status[STATUS_CORE_READY] !== 1'b0 || status[STATUS_CONFIG_BUSY] !== 1'b1) begin
              fail($sformatf("STATUS %h in core reset, CORE_READY set or CONFIG_BUSY clear", status));
            end
            u_ring.write_register(RING_ROUND_MODE, 8'h0A);
            u_ring.write_register(RING_BANK_MAP, 8'hE4);
            u_ring.write_register(RING_SNAPSHOT, 8'h00, 1);
            read_status(status);
            if (status[STATUS_SNAP_FAILED] !== 1'b1 || status[STATUS_SNAP_DONE] !== 1'b0
                || status[STATUS_SNAP_BUSY] !== 1'b0 || status[STATUS_CONFIG_BUSY] !== 1'b1) begin
              fail($sformatf("STATUS %h after a snapshot in core reset", status));
            end
            u_ring.read_register(RING_BANK_MAP, value);
            u_ring.read_register(RING_ROUND_MODE, value);
            u_ring.read_register(RING_CONFLICTS, value);
            if (value !== last_snapshot) begin
              fail($sformatf("CONFLICTS_0 reads %0d after a failed snapshot, last snapshot %0d", value, last_snapshot));
            end
          end
        join
        u_core.wait_cycles(100);
        stop_traffic = 1'b1;
      end
    join
    reset_case_end(1'b1);
  endtask

  task automatic reset_case_end(input bit counters);
    logic [7:0] status;

    wait_status(8'(1 << STATUS_CORE_READY) | 8'(1 << STATUS_CONFIG_BUSY), 8'(1 << STATUS_CORE_READY), status);
    u_core.push_op(make_op(FUNC_NARROW_FP16, 0, 7, 1'b0, 0, 2, 16, 0, 0, 1'b1));
    u_core.push_op(make_op(FUNC_NARROW_CLIP, 1, 7, 1'b0, 3, 2, 20, 0, 4, 1'b1));
    u_core.push_op(make_op(FUNC_WIDEN_BF16, 0, 0, 1'b0, 0, 2, 24, 0, 8, 1'b1));
    u_core.wait_idle(500);
    if (counters) begin
      snapshot(u_core.conflict_done, 1'b0);
    end
  endtask

  // Two map writes leave back to back, the second landing while the
  // transfer of the first is in flight. A core reset starts the given
  // number of core cycles after the second data byte entered the ring,
  // while the request of the first transfer is high. The core copies no
  // request that was already high when its reset ended, so only the second
  // map may reach operations after the reset.
  task automatic transfer_reset_case(input int length, input int delay);
    int second;

    write_config(RING_BANK_MAP, 8'h44);
    stop_traffic = 1'b0;
    fork
      background_traffic();
      begin
        u_core.wait_cycles(80);
        u_core.config_change(8'h50, u_ring.expected_mode);
        u_core.config_change(8'hA4, u_ring.expected_mode);
        second = u_ring.next_frame + 1;
        fork
          u_ring.write_pair(RING_BANK_MAP, 8'h50, 8'hA4);
          begin
            while (u_ring.next_frame <= second || u_ring.data_cycle(second) < 0) begin
              u_core.wait_cycles(1);
            end
            u_core.wait_cycles(delay);
            reset_with_offers(length, 8'hA4, u_ring.expected_mode);
          end
        join
        u_core.wait_cycles(100);
        stop_traffic = 1'b1;
      end
    join
    reset_case_end(1'b1);
  endtask

  // Two map writes land while the ring sees the core in reset, and the
  // reset ends the given number of core cycles after the second data byte
  // entered the ring. The ring starts no transfer while it sees the core in
  // reset, so the first map, which a transfer started then would carry,
  // never reaches operations.
  task automatic write_in_reset_case(input int delay);
    logic [7:0] status;
    int         second;

    write_config(RING_BANK_MAP, 8'h44);
    stop_traffic = 1'b0;
    fork
      background_traffic();
      begin
        u_core.wait_cycles(80);
        u_core.config_change(8'h50, u_ring.expected_mode);
        u_core.config_change(8'hA4, u_ring.expected_mode);
        fork
          reset_with_offers(-1, 8'hA4, u_ring.expected_mode);
          begin
            u_ring.wait_ring_cycles(4);
            read_status(status);
            if (status[STATUS_CORE_READY] !== 1'b0 || status[STATUS_CONFIG_BUSY] !== 1'b1) begin
              fail($sformatf("STATUS %h in core reset, CORE_READY set or CONFIG_BUSY clear", status));
            end
            second = u_ring.next_frame + 1;
            fork
              u_ring.write_pair(RING_BANK_MAP, 8'h50, 8'hA4);
              begin
                while (u_ring.next_frame <= second || u_ring.data_cycle(second) < 0) begin
                  u_core.wait_cycles(1);
                end
                u_core.wait_cycles(delay);
                u_core.release_reset();
              end
            join
          end
        join
        u_core.wait_cycles(100);
        stop_traffic = 1'b1;
      end
    join
    reset_case_end(delay % 4 == 0);
  endtask

  // A core reset that the ring sees for one or two of its cycles starts the
  // given number of core cycles into the ring cycle before a map write
  // enters the ring, and ends after the write's data byte has entered. The
  // ring sees the core running only after the map has landed, so only the
  // new map may reach operations. A transfer that the ring started while it
  // saw the core in reset would carry the old one.
  task automatic reset_across_write_case(input int delay);
    write_config(RING_BANK_MAP, 8'h44);
    stop_traffic = 1'b0;
    fork
      background_traffic();
      begin
        u_core.wait_cycles(80);
        u_ring.wait_ring_cycles(1);
        u_core.wait_cycles(delay);
        u_core.config_change(8'hA4, u_ring.expected_mode);
        fork
          reset_with_offers(ACROSS_RESET, 8'hA4, u_ring.expected_mode);
          u_ring.write_register(RING_BANK_MAP, 8'hA4);
        join
        u_core.wait_cycles(100);
        stop_traffic = 1'b1;
      end
    join
    reset_case_end(1'b0);
  endtask

  // STATUS read in back-to-back frames while rst_n falls, the fall moved
  // over the ring period in core cycles. A reset of two or three cycles
  // mostly falls between two ring edges, and the burst covers the transfer
  // after it. A read that shows CORE_READY clear must show CONFIG_BUSY set.
  // Short cases wait only for STATUS, to keep the run inside its watchdog.
  task automatic status_at_reset_case(input int length, input int delay, input bit traffic_after);
    logic [7:0] values [STATUS_BURST];
    logic [7:0] status;

    fork
      u_ring.read_burst(RING_STATUS, 0, values);
      begin
        u_ring.wait_ring_cycles(3);
        u_core.wait_cycles(delay);
        u_core.core_reset(length);
      end
    join
    foreach (values[index]) begin
      if (values[index][STATUS_CORE_READY] !== 1'b1 && values[index][STATUS_CONFIG_BUSY] !== 1'b1) begin
        fail($sformatf("STATUS %h with a reset of %0d cycles falling %0d core cycles into a burst: CORE_READY and CONFIG_BUSY clear",
                       values[index], length, delay));
      end
    end
    if (traffic_after) begin
      reset_case_end(1'b0);
    end else begin
      wait_status(8'(1 << STATUS_CORE_READY) | 8'(1 << STATUS_CONFIG_BUSY), 8'(1 << STATUS_CORE_READY), status);
    end
  endtask

  task automatic run_core_reset();
    u_core.edge_values = 1'b1;
    u_core.fill_registers();
    core_reset_case(300, 1'b1, 8'h50);
    core_reset_case(3, 1'b0, 8'h50);
    core_reset_case(1, 1'b0, 8'h50);
    core_reset_case(40, 1'b0, 8'h50);

    // Maps one bit from the reset value that change the conflict pattern
    core_reset_case(6, 1'b0, 8'hE5);
    core_reset_case(2, 1'b0, 8'hE0);
    core_reset_case(12, 1'b0, 8'hF4);
    core_reset_case(1, 1'b0, 8'hA4);

    // Transfers in flight and writes in reset
    transfer_reset_case(1, 16);
    transfer_reset_case(2, 22);
    transfer_reset_case(8, 16);
    for (int delay = 0; delay < 12; delay += 2) begin
      write_in_reset_case(delay);
    end
    for (int delay = 0; delay < 6; delay++) begin
      reset_across_write_case(delay);
    end
    for (int delay = 0; delay < 12; delay++) begin
      status_at_reset_case(30, delay, 1'b1);
    end
    for (int length = 2; length <= 3; length++) begin
      for (int delay = 0; delay < 6; delay++) begin
        status_at_reset_case(length, delay, 1'b0);
      end
    end
    reset_case_end(1'b0);
  endtask

  // ------------------------------------------------------------------------
  // Ring reset alone
  // ------------------------------------------------------------------------
  task automatic run_ring_reset();
    logic [7:0] status;
    logic [7:0] response;
    logic [7:0] value;
    bit         lost;
    int         accepted_before;

    u_core.edge_values = 1'b1;
    u_core.fill_registers();
    write_config(RING_ROUND_MODE, 8'h09);
    stop_traffic = 1'b0;
    fork
      background_traffic();
      begin
        u_core.wait_cycles(80);

        // map write in flight at the reset, then the reset values
        u_core.config_change(8'h50, 8'h09);
        u_ring.write_register(RING_BANK_MAP, 8'h50);
        u_core.config_change(8'(RESET_BANK_MAP), 8'h00);
        accepted_before = u_core.accepted;
        fork
          u_ring.ring_reset_with_frame(8, 8'h80, 8'h77, response, value, lost);
          begin
            u_ring.wait_ring_cycles(3);
            u_ring.transfer(8'h82, 8'h00, response, value, lost);
            if (!lost) begin
              fail("frame sent during the ring reset was answered");
            end
          end
        join
        if (lost || response !== 8'hA0 || value !== 8'(RESET_BANK_MAP)) begin
          fail($sformatf("frame after the ring reset answered %h %h (lost %b)", response, value, lost));
        end
        if (u_core.accepted == accepted_before) begin
          fail("no operation accepted during the ring reset");
        end
        wait_status(8'(1 << STATUS_CONFIG_BUSY) | 8'(1 << STATUS_CORE_READY), 8'(1 << STATUS_CORE_READY), status);
        u_core.config_settled();
        u_ring.read_register(RING_ROUND_MODE, value);
        u_ring.read_register(RING_BANK_MAP, value);

        // mode write in flight at the reset
        u_core.wait_cycles(40);
        u_core.config_change(8'(RESET_BANK_MAP), 8'h02);
        u_ring.write_register(RING_ROUND_MODE, 8'h02);
        u_core.config_change(8'(RESET_BANK_MAP), 8'h00);
        u_ring.ring_reset(3);
        wait_status(8'(1 << STATUS_CONFIG_BUSY) | 8'(1 << STATUS_CORE_READY), 8'(1 << STATUS_CORE_READY), status);
        u_core.config_settled();
        u_core.wait_cycles(100);
        stop_traffic = 1'b1;
      end
    join
    u_ring.read_register(RING_ROUND_MODE, value);
  endtask

  // ------------------------------------------------------------------------
  // Operation port
  // ------------------------------------------------------------------------
  task automatic run_op_port();
    logic [95:0] held;
    int          accepted_before;

    // withdrawn after one cycle, then another operation
    for (int index = 0; index < 6; index++) begin
      accepted_before = u_core.accepted;
      held = make_op(FUNC_WIDEN_SEXT, 0, 0, 1'b0, 0, 1, 16, 0, 2, 1'b1);
      u_core.push_op(make_op(FUNC_PASS, 0, 0, 1'b0, 0, 1, 20, 0, 4, 1'b1), 2, 1);
      u_core.push_op(held, index % 2 == 0 ? 0 : 2);
      u_core.wait_idle(200);
      if (u_core.accepted != accepted_before + 1 || u_core.last_accept_word !== held) begin
        fail("an operation shown for one cycle was accepted");
      end
    end

    // withdrawn after two cycles
    accepted_before = u_core.accepted;
    u_core.push_op(make_op(FUNC_PASS, 0, 0, 1'b0, 0, 0, 20, 0, 4, 1'b1), 3, 2);
    u_core.wait_idle(100);
    if (u_core.accepted != accepted_before) begin
      fail("operation withdrawn after two cycles was accepted");
    end

    // source cycles of a narrowing pair against a short operation behind it
    begin
      int first_id;
      int gap;
      first_id = u_core.next_id;
      accepted_before = u_core.accepted;
      u_core.push_op(make_op(FUNC_NARROW_SRL, 0, 0, 1'b1, 0, 2, 8, 12, 16, 1'b1));
      u_core.push_op(make_op(FUNC_PASS, 0, 0, 1'b0, 0, 0, 4, 2, 3, 1'b1));
      u_core.wait_idle(300);
      gap = u_core.op_accept[u_core.slot_of(first_id + 1)] - u_core.op_accept[u_core.slot_of(first_id)];
      if (u_core.accepted != accepted_before + 2 || gap < 8) begin
        fail($sformatf("same-width operation accepted %0d cycles after a narrowing pair of four registers", gap));
      end
      $display("same width after a narrowing pair of four registers: accepted %0d cycles later", gap);
    end

    // back to back, reserved codes and size limits
    for (int index = 0; index < 40; index++) begin
      u_core.push_op(make_op(index % 3 == 0 ? FUNC_PASS : 13 + index % 3, 0, 0, 1'b0, 0, 0, 16 + index % 8, 0,
                             index % 8, index % 2 == 0));
    end
    u_core.wait_idle(600);
    $display("smallest acceptance spacing %0d cycles", u_core.min_accept_gap);
    for (int size = 0; size < 4; size++) begin
      u_core.push_op(make_op(FUNC_WIDEN_FP32, 0, 0, 1'b0, 0, size, 16, 4, 0, 1'b1));
      u_core.push_op(make_op(FUNC_NARROW_FP32, 0, 1, 1'b0, 0, size, 24, 0, 0, 1'b1));
      u_core.push_op(make_op(FUNC_NARROW_SRA, 1, 0, 1'b1, 0, size, 28, 8, 0, 1'b1));
      u_core.push_op(make_op(15, 0, 0, 1'b1, 0, size, 20, 8, 4, 1'b0));
    end
    u_core.wait_idle(800);
    for (int index = 0; index < 60; index++) begin
      u_core.push_op(random_op(u_core.random_below(16), u_core.random_below(4)), 0, 0);
    end
    u_core.wait_idle(2000);
  endtask

  // ------------------------------------------------------------------------
  // Run selection
  // ------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("seed=%d", seed_value)) begin
      seed_value = 1;
    end
    u_core.seed(seed_value);
    u_ring.seed(seed_value);
    u_core.fill_registers();
    $display("run %s, seed %0d", test, seed_value);

    start_up();
    case (test)
      "workload":   run_workload();
      "classes":    run_classes();
      "edges":      run_edges();
      "conflicts":  run_conflicts();
      "credits":    run_credits();
      "hazards":    run_hazards();
      "ring":       run_ring();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "op_port":    run_op_port();
      default:      fail($sformatf("unknown test %s", test));
    endcase
    u_core.wait_idle(1000);
    u_core.wait_cycles(20);

    $display("operations accepted %0d, completed %0d, cycles %0d", u_core.accepted, u_core.completed, u_core.cycle);
    if (u_core.completed == 0) begin
      fail("no operation completed");
    end
    if (total_errors() != 0) begin
      $display("%0d errors", total_errors());
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
