// ==========================================================================
// opn_reset_ctrl.sv: reset synchronizers and partition reset fan-out
// ==========================================================================

module opn_reset_ctrl (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  output logic       core_rst_n,
  output logic       ring_reset_n,
  output logic [3:0] pair_rst_n,
  output logic       pairs_released
);

  // ------------------------------------------------------------------------
  // Synchronizers
  // ------------------------------------------------------------------------
  logic core_reset_sync;
  logic ring_reset_sync;

  opn_sync2 #(.RESET_VALUE(1'b0)) u_core_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (rst_n),
    .q       (core_reset_sync)
  );

  opn_sync2 #(.RESET_VALUE(1'b0)) u_ring_sync (
    .clk     (ring_clk),
    .clear_n (1'b1),
    .d       (ring_rst_n),
    .q       (ring_reset_sync)
  );

  // Test mode takes the reset ports straight
  opn_reset_bypass u_core_bypass (
    .synchronized_n (core_reset_sync),
    .port_n         (rst_n),
    .test_mode      (test_mode),
    .reset_n        (core_rst_n)
  );

  opn_reset_bypass u_ring_bypass (
    .synchronized_n (ring_reset_sync),
    .port_n         (ring_rst_n),
    .test_mode      (test_mode),
    .reset_n        (ring_reset_n)
  );

  // ------------------------------------------------------------------------
  // Partition resets
  // ------------------------------------------------------------------------
  // One register for each partition and one for the sequencer, so that all
  // see the release in the same cycle.
  always_ff @(posedge clk) begin
    pair_rst_n     <= {4{core_rst_n}};
    pairs_released <= core_rst_n;
  end

endmodule
