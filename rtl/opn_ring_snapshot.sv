// ==========================================================================
// opn_ring_snapshot.sv: conflict counter snapshot from core to ring
// ==========================================================================

module opn_ring_snapshot (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        start,
  input  logic        fail,
  output logic        busy,
  output logic        done,
  output logic        failed,
  output logic        mismatch,
  output logic [31:0] conflicts,
  input  logic        clk,
  input  logic        test_mode,
  input  logic [31:0] counts,
  input  logic        plan_mismatch
);

  logic        ring_request;
  logic        core_acknowledge;
  logic [31:0] hold_counts;
  logic        hold_mismatch;

  // ------------------------------------------------------------------------
  // Ring side
  // ------------------------------------------------------------------------
  logic pending;
  logic returning;
  logic idle;
  logic launch;
  logic capture;
  logic finish;
  logic acknowledge_seen;

  // Reads as high through a ring reset so that a new request waits until
  // the acknowledge of an aborted one is seen low
  opn_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk     (ring_clk),
    .clear_n (ring_rst_n),
    .d       (core_acknowledge),
    .q       (acknowledge_seen)
  );

  assign idle    = !ring_request && !returning;
  assign launch  = idle && pending && !acknowledge_seen;
  assign capture = ring_request && acknowledge_seen;
  assign finish  = returning && !acknowledge_seen;
  assign busy    = pending || !idle;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending      <= 1'b0;
      ring_request <= 1'b0;
      returning    <= 1'b0;
      done         <= 1'b0;
      failed       <= 1'b0;
    end else begin
      pending      <= start || (pending && !launch);
      ring_request <= launch || (ring_request && !acknowledge_seen);
      returning    <= (ring_request || returning) && acknowledge_seen;
      done         <= finish || (done && !start && !fail);
      failed       <= fail || (failed && !start);
    end
  end

  // Captured values
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      conflicts <= '0;
      mismatch  <= 1'b0;
    end else if (capture) begin
      conflicts <= hold_counts;
      mismatch  <= hold_mismatch;
    end
  end

  // ------------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------------
  logic request_seen;
  logic hold_load;
  logic hold_clk;

  // The core reset leaves this handshake alone. Resetting the acknowledge
  // would let the hold register reload while the ring captures it.
  opn_sync2 u_request_sync (
    .clk     (clk),
    .clear_n (1'b1),
    .d       (ring_request),
    .q       (request_seen)
  );

  assign hold_load = request_seen && !core_acknowledge;

  always_ff @(posedge clk) begin
    core_acknowledge <= request_seen;
  end

  // Hold register
  opn_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (hold_load),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_counts   <= counts;
    hold_mismatch <= plan_mismatch;
  end

endmodule
