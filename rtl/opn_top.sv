// ==========================================================================
// opn_top.sv: operand network top with spine and four partitions
// ==========================================================================

module opn_top
  import opn_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   op_valid,
  output logic                   op_ready,
  input  logic [95:0]            op_data,

  input  logic                   src_valid,
  input  logic [511:0]           src_a_data,
  input  logic [511:0]           src_b_data,

  output logic [3:0]             fma_valid,
  output logic [511:0]           fma_a_data,
  output logic [511:0]           fma_b_data,
  input  logic                   fma_credit,

  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic [7:0]             ring_in,
  output logic [7:0]             ring_out,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // ------------------------------------------------------------------------
  // Lane positions by pair index
  // ------------------------------------------------------------------------
  localparam int OUTER_LANE [4] = '{0, 2, 5, 7};
  localparam int INNER_LANE [4] = '{1, 3, 4, 6};

  // ------------------------------------------------------------------------
  // Reset and test control
  // ------------------------------------------------------------------------
  logic       core_rst_n;
  logic       ring_reset_n;
  logic [3:0] pair_rst_n;
  logic       pairs_released;

  opn_reset_ctrl u_reset (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .core_rst_n     (core_rst_n),
    .ring_reset_n   (ring_reset_n),
    .pair_rst_n     (pair_rst_n),
    .pairs_released (pairs_released)
  );

  // ------------------------------------------------------------------------
  // Control ring
  // ------------------------------------------------------------------------
  logic       config_valid;
  logic       config_update;
  logic [7:0] config_bank_map;
  logic [4:0] config_round_mode;
  logic       core_ready;
  logic [3:0] conflict_stall;
  logic       plan_mismatch;

  opn_ring u_ring (
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_reset_n),
    .test_mode         (test_mode),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .config_valid      (config_valid),
    .config_update     (config_update),
    .config_bank_map   (config_bank_map),
    .config_round_mode (config_round_mode),
    .core_ready        (core_ready),
    .conflict_stall    (conflict_stall),
    .plan_mismatch     (plan_mismatch)
  );

  // ------------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------------
  logic         seq_valid     [4];
  command_t     seq_command   [4];
  logic [7:0]   pair_bank_map [4];
  logic [3:0]   status_conflict;
  logic         source_planned;
  logic         capture_valid;
  logic [2:0]   capture_kind;

  opn_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .op_valid          (op_valid),
    .op_data           (op_data[33:0]),
    .op_ready          (op_ready),
    .fma_credit        (fma_credit),
    .config_valid      (config_valid),
    .config_update     (config_update),
    .config_bank_map   (config_bank_map),
    .config_round_mode (config_round_mode),
    .core_ready        (core_ready),
    .conflict_stall    (conflict_stall),
    .plan_mismatch     (plan_mismatch),
    .pairs_released    (pairs_released),
    .status_conflict   (status_conflict),
    .seq_valid         (seq_valid),
    .seq_command       (seq_command),
    .pair_bank_map     (pair_bank_map),
    .source_planned    (source_planned),
    .capture_valid     (capture_valid),
    .capture_kind      (capture_kind)
  );

  // Checks are armed by the first reset, so that a power-up state is not
  // judged before the reset has reached this module.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!core_rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // The register file drops the planned beats as soon as the reset port
  // falls, while the core runs on through the two synchronizer cycles, so
  // the check rests for those cycles.
  source_beat_plan: assert property (@(posedge clk) disable iff (core_rst_n !== 1'b1 || !checks_armed)
    (rst_n && $past(rst_n) && $past(rst_n, 2)) |-> (src_valid == source_planned))
    else $error("src_valid differs from the planned source beats");

  // ------------------------------------------------------------------------
  // Shuffle station
  // ------------------------------------------------------------------------
  logic [255:0] exchange_out [4];
  logic [255:0] exchange_in  [4];

  opn_shuffle u_shuffle (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .test_mode     (test_mode),
    .capture_valid (capture_valid),
    .capture_kind  (capture_kind),
    .exchange_out  (exchange_out),
    .exchange_in   (exchange_in)
  );

  // ------------------------------------------------------------------------
  // Partition ports
  // ------------------------------------------------------------------------
  // Outer lane in bits [63:0] of each operand port, inner lane in [127:64]
  logic [127:0] pair_src_a  [4];
  logic [127:0] pair_src_b  [4];
  logic [127:0] pair_fma_a  [4];
  logic [127:0] pair_fma_b  [4];

  for (genvar p = 0; p < 4; p++) begin : g_lanes
    localparam int OUTER = OUTER_LANE[p];
    localparam int INNER = INNER_LANE[p];

    assign pair_src_a[p] = {src_a_data[64*INNER +: 64], src_a_data[64*OUTER +: 64]};
    assign pair_src_b[p] = {src_b_data[64*INNER +: 64], src_b_data[64*OUTER +: 64]};

    assign fma_a_data[64*OUTER +: 64] = pair_fma_a[p][63:0];
    assign fma_a_data[64*INNER +: 64] = pair_fma_a[p][127:64];
    assign fma_b_data[64*OUTER +: 64] = pair_fma_b[p][63:0];
    assign fma_b_data[64*INNER +: 64] = pair_fma_b[p][127:64];
  end

  // Spine chains are stitched after placement
  assign scan_out[SCAN_CHAINS-1:4*PAIR_CHAINS] = '0;

  // ------------------------------------------------------------------------
  // Partitions
  // ------------------------------------------------------------------------
  opn_pair u_pair_a (
    .clk               (clk),
    .rst_n             (pair_rst_n[0]),
    .src_valid         (src_valid),
    .src_a_data        (pair_src_a[0]),
    .src_b_data        (pair_src_b[0]),
    .fma_valid         (fma_valid[0]),
    .fma_a_data        (pair_fma_a[0]),
    .fma_b_data        (pair_fma_b[0]),
    .exchange_out_data (exchange_out[0]),
    .exchange_in_data  (exchange_in[0]),
    .seq_valid         (seq_valid[0]),
    .seq_command       (seq_command[0]),
    .config_bank_map   (pair_bank_map[0]),
    .status_conflict   (status_conflict[0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[0*PAIR_CHAINS +: PAIR_CHAINS]),
    .scan_out          (scan_out[0*PAIR_CHAINS +: PAIR_CHAINS])
  );

  opn_pair u_pair_b (
    .clk               (clk),
    .rst_n             (pair_rst_n[1]),
    .src_valid         (src_valid),
    .src_a_data        (pair_src_a[1]),
    .src_b_data        (pair_src_b[1]),
    .fma_valid         (fma_valid[1]),
    .fma_a_data        (pair_fma_a[1]),
    .fma_b_data        (pair_fma_b[1]),
    .exchange_out_data (exchange_out[1]),
    .exchange_in_data  (exchange_in[1]),
    .seq_valid         (seq_valid[1]),
    .seq_command       (seq_command[1]),
    .config_bank_map   (pair_bank_map[1]),
    .status_conflict   (status_conflict[1]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[1*PAIR_CHAINS +: PAIR_CHAINS]),
    .scan_out          (scan_out[1*PAIR_CHAINS +: PAIR_CHAINS])
  );

  opn_pair u_pair_b_mirror (
    .clk               (clk),
    .rst_n             (pair_rst_n[2]),
    .src_valid         (src_valid),
    .src_a_data        (pair_src_a[2]),
    .src_b_data        (pair_src_b[2]),
    .fma_valid         (fma_valid[2]),
    .fma_a_data        (pair_fma_a[2]),
    .fma_b_data        (pair_fma_b[2]),
    .exchange_out_data (exchange_out[2]),
    .exchange_in_data  (exchange_in[2]),
    .seq_valid         (seq_valid[2]),
    .seq_command       (seq_command[2]),
    .config_bank_map   (pair_bank_map[2]),
    .status_conflict   (status_conflict[2]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[2*PAIR_CHAINS +: PAIR_CHAINS]),
    .scan_out          (scan_out[2*PAIR_CHAINS +: PAIR_CHAINS])
  );

  opn_pair u_pair_a_mirror (
    .clk               (clk),
    .rst_n             (pair_rst_n[3]),
    .src_valid         (src_valid),
    .src_a_data        (pair_src_a[3]),
    .src_b_data        (pair_src_b[3]),
    .fma_valid         (fma_valid[3]),
    .fma_a_data        (pair_fma_a[3]),
    .fma_b_data        (pair_fma_b[3]),
    .exchange_out_data (exchange_out[3]),
    .exchange_in_data  (exchange_in[3]),
    .seq_valid         (seq_valid[3]),
    .seq_command       (seq_command[3]),
    .config_bank_map   (pair_bank_map[3]),
    .status_conflict   (status_conflict[3]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3*PAIR_CHAINS +: PAIR_CHAINS]),
    .scan_out          (scan_out[3*PAIR_CHAINS +: PAIR_CHAINS])
  );

endmodule
