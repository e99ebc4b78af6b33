// ==========================================================================
// reset_xcheck_top_tb.sv: known control outputs of the top after reset
// ==========================================================================

module reset_xcheck_top_tb;

  import opn_pkg::*;

  // ------------------------------------------------------------------------
  // Timing
  // ------------------------------------------------------------------------
  localparam realtime CORE_PERIOD = 0.893ns;
  localparam realtime RING_PERIOD = 5ns;
  localparam int      RESET_RING  = 16;
  localparam int      ACTED_RING  = 8;
  localparam int      IDLE_RING   = 40;

  // ------------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------------
  logic                   clk = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   rst_n;
  logic                   ring_rst_n;
  logic                   op_ready;
  logic [3:0]             fma_valid;
  logic [511:0]           fma_a_data;
  logic [511:0]           fma_b_data;
  logic [7:0]             ring_out;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #(CORE_PERIOD / 2) clk = ~clk;
  always #(RING_PERIOD / 2) ring_clk = ~ring_clk;

  // Every data input is left unknown: the register file and the FMA lanes
  // present nothing while the valid and credit inputs are low.
  opn_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .op_valid   (1'b0),
    .op_ready   (op_ready),
    .op_data    ('x),
    .src_valid  (1'b0),
    .src_a_data ('x),
    .src_b_data ('x),
    .fma_valid  (fma_valid),
    .fma_a_data (fma_a_data),
    .fma_b_data (fma_b_data),
    .fma_credit (1'b0),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (8'h00),
    .ring_out   (ring_out),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    ('x),
    .scan_out   (scan_out)
  );

  // ------------------------------------------------------------------------
  // Samples
  // ------------------------------------------------------------------------
  // Outputs are sampled at the falling edge of their own clock. A sample
  // counts once the reset has acted, ACTED_RING ring cycles after it falls.
  localparam int OUTPUTS = 5;
  string   names   [OUTPUTS] = '{"op_ready", "fma_valid", "fma_a_data", "fma_b_data", "ring_out"};
  realtime known   [OUTPUTS];
  int      samples [OUTPUTS];
  int      unknown [OUTPUTS];
  bit      judging = 1'b0;

  function automatic void sample(int index, logic known_now);
    if (known_now && known[index] < 0) begin
      known[index] = $realtime;
    end
    if (!known_now) begin
      known[index] = -1;
    end
    if (judging) begin
      samples[index]++;
      if (!known_now) begin
        unknown[index]++;
      end
    end
  endfunction

  always @(negedge clk) begin
    sample(0, !$isunknown(op_ready));
    sample(1, !$isunknown(fma_valid));
    sample(2, !$isunknown(fma_a_data));
    sample(3, !$isunknown(fma_b_data));
  end

  always @(negedge ring_clk) begin
    sample(4, !$isunknown(ring_out));
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  // Both resets fall at the start, away from the clock edges, and rise
  // together after RESET_RING ring cycles.
  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      known[index] = -1;
      samples[index] = 0;
      unknown[index] = 0;
    end
    rst_n = 1'bx;
    ring_rst_n = 1'bx;

    #(0.3ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;

    #(ACTED_RING * RING_PERIOD);
    judging = 1'b1;
    #((RESET_RING - ACTED_RING) * RING_PERIOD);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    #(IDLE_RING * RING_PERIOD);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XCHECK output %s known_from_ns %0.3f samples %0d unknown %0d",
               names[index], known[index] < 0 ? -1.0 : (known[index] - 0.3ns) / 1ns,
               samples[index], unknown[index]);
    end
    $display("XCHECK END");
    $finish;
  end

endmodule
