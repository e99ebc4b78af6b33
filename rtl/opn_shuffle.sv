// ==========================================================================
// opn_shuffle.sv: spine shuffle station between the partitions
// ==========================================================================

module opn_shuffle
  import opn_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         capture_valid,
  input  logic [2:0]   capture_kind,
  input  logic [255:0] exchange_out [4],
  output logic [255:0] exchange_in  [4]
);

  // ------------------------------------------------------------------------
  // Lane positions
  // ------------------------------------------------------------------------
  localparam int OUTER_LANE [4] = '{0, 2, 5, 7};
  localparam int INNER_LANE [4] = '{1, 3, 4, 6};
  localparam int LANE_PAIR  [8] = '{0, 0, 1, 1, 2, 2, 3, 3};
  localparam bit LANE_INNER [8] = '{1'b0, 1'b1, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0};

  // ------------------------------------------------------------------------
  // Input register
  // ------------------------------------------------------------------------
  logic [255:0] held [4];
  logic         capture_clk [4];

  for (genvar q = 0; q < 4; q++) begin : g_capture
    logic [255:0] held_word;

    opn_clock_gate u_gate (
      .clk         (clk),
      .enable      (capture_valid),
      .test_enable (test_mode),
      .gated_clk   (capture_clk[q])
    );

    always_ff @(posedge capture_clk[q]) begin
      held_word <= exchange_out[q];
    end

    assign held[q] = held_word;
  end

  // Words of each lane in top-level order
  logic [63:0] lane_a [8];
  logic [63:0] lane_b [8];

  for (genvar k = 0; k < 8; k++) begin : g_lane
    localparam int PAIR = LANE_PAIR[k];
    localparam int BASE = LANE_INNER[k] ? 128 : 0;
    assign lane_a[k] = held[PAIR][BASE+63:BASE];
    assign lane_b[k] = held[PAIR][BASE+127:BASE+64];
  end

  // ------------------------------------------------------------------------
  // Output register for each partition
  // ------------------------------------------------------------------------
  for (genvar p = 0; p < 4; p++) begin : g_deliver
    localparam int OUTER = OUTER_LANE[p];
    localparam int INNER = INNER_LANE[p];

    // Halves of widening words are swapped for the mirrored pairs so that
    // bits [31:0] always belong to the outer lane.
    localparam bit SWAP_HALVES = p >= 2;

    logic         deliver_valid;
    logic         pick_widen;
    logic         pick_narrow;
    logic         deliver_clk;
    logic [255:0] widen_words;
    logic [255:0] same_words;
    logic [255:0] narrow_words;
    logic [63:0]  outer_wide [2];
    logic [63:0]  inner_wide [2];
    logic [255:0] deliver_word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        deliver_valid <= 1'b0;
      end else begin
        deliver_valid <= capture_valid;
      end
    end

    always_ff @(posedge clk) begin
      pick_widen  <= capture_kind == KIND_WIDEN;
      pick_narrow <= (capture_kind == KIND_NARROW) || (capture_kind == KIND_PAIR_WIDE);
    end

    // Widening: operand lanes p and p+4
    if (SWAP_HALVES) begin : g_swapped
      assign widen_words = {lane_b[p+4][31:0], lane_b[p+4][63:32],
                            lane_a[p+4][31:0], lane_a[p+4][63:32],
                            lane_b[p][31:0],   lane_b[p][63:32],
                            lane_a[p][31:0],   lane_a[p][63:32]};
    end else begin : g_straight
      assign widen_words = {lane_b[p+4], lane_a[p+4], lane_b[p], lane_a[p]};
    end

    // Same width and narrow beats stay in their lanes
    assign same_words = {lane_b[INNER], lane_a[INNER], lane_b[OUTER], lane_a[OUTER]};

    // Narrowing wide beats: operand a below lane 4, operand b above
    assign outer_wide[0] = (OUTER < 4) ? lane_a[(2*OUTER) % 8]     : lane_b[(2*OUTER) % 8];
    assign outer_wide[1] = (OUTER < 4) ? lane_a[(2*OUTER + 1) % 8] : lane_b[(2*OUTER + 1) % 8];
    assign inner_wide[0] = (INNER < 4) ? lane_a[(2*INNER) % 8]     : lane_b[(2*INNER) % 8];
    assign inner_wide[1] = (INNER < 4) ? lane_a[(2*INNER + 1) % 8] : lane_b[(2*INNER + 1) % 8];

    assign narrow_words = {inner_wide[1], inner_wide[0], outer_wide[1], outer_wide[0]};

    opn_clock_gate u_gate (
      .clk         (clk),
      .enable      (deliver_valid),
      .test_enable (test_mode),
      .gated_clk   (deliver_clk)
    );

    always_ff @(posedge deliver_clk) begin
      if (pick_widen) begin
        deliver_word <= widen_words;
      end else if (pick_narrow) begin
        deliver_word <= narrow_words;
      end else begin
        deliver_word <= same_words;
      end
    end

    assign exchange_in[p] = deliver_word;
  end

endmodule
