// ==========================================================================
// opn_ring_config.sv: configuration transfer from ring to core
// ==========================================================================

module opn_ring_config
  import opn_pkg::*;
(
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       send,
  input  logic [7:0] bank_map,
  input  logic [4:0] round_mode,
  output logic       busy,
  input  logic       core_running,
  input  logic       clk,
  input  logic       core_rst_n,
  output logic       config_valid,
  output logic       config_update,
  output logic [7:0] config_bank_map,
  output logic [4:0] config_round_mode
);

  logic       ring_request;
  logic       core_acknowledge;
  logic       core_request;
  logic [7:0] transfer_bank_map;
  logic [4:0] transfer_round_mode;

  // ------------------------------------------------------------------------
  // Ring side
  // ------------------------------------------------------------------------
  logic pending;
  logic loaded;
  logic returning;
  logic idle;
  logic launch;
  logic acknowledge_seen;
  logic core_request_seen;

  // Reads as high through a ring reset so that a new transfer waits until
  // the acknowledge of an aborted one is seen low
  opn_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk     (ring_clk),
    .clear_n (ring_rst_n),
    .d       (core_acknowledge),
    .q       (acknowledge_seen)
  );

  opn_sync2 u_core_request_sync (
    .clk     (ring_clk),
    .clear_n (ring_rst_n),
    .d       (core_request),
    .q       (core_request_seen)
  );

  // Nothing is in flight while the core is seen in reset. A raised request
  // is withdrawn and kept pending, and the transfer register is loaded
  // again once the core is seen running. A core that left reset before the
  // ring saw it can still copy the withdrawn request up to two core cycles
  // after it falls, and the reload comes a ring cycle later at the
  // earliest, so two core cycles must stay shorter than one ring cycle.
  assign idle   = !loaded && !ring_request && !returning;
  assign launch = idle && pending && !acknowledge_seen && core_running;
  assign busy   = pending || !idle;

  // Handshake, with one cycle of data setup before the request
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending      <= 1'b1;
      loaded       <= 1'b0;
      ring_request <= 1'b0;
      returning    <= 1'b0;
    end else begin
      pending      <= send || (pending && !launch) || (core_request_seen && idle && !launch) || !core_running;
      loaded       <= launch;
      ring_request <= core_running && (loaded || (ring_request && !acknowledge_seen));
      returning    <= core_running && (ring_request || returning) && acknowledge_seen;
    end
  end

  // Transfer register, kept through a ring reset
  always_ff @(posedge ring_clk) begin
    if (launch) begin
      transfer_bank_map   <= bank_map;
      transfer_round_mode <= round_mode;
    end
  end

  // ------------------------------------------------------------------------
  // Core side
  // ------------------------------------------------------------------------
  logic ring_running;
  logic request_seen;
  logic request_before;
  logic request_live;
  logic copy;

  opn_sync2 u_ring_reset_sync (
    .clk     (clk),
    .clear_n (core_rst_n),
    .d       (ring_rst_n),
    .q       (ring_running)
  );

  // The request is seen as high through a core reset, so a request raised
  // before the reset ended is acknowledged without a copy. Only a rising
  // edge after the reset delivers data.
  opn_sync2 #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk     (clk),
    .clear_n (core_rst_n),
    .d       (ring_request),
    .q       (request_seen)
  );

  // No copy once the ring is seen in reset, so a request cut short by a
  // ring reset delivers nothing
  assign request_live = request_seen && ring_running;
  assign copy         = request_live && !request_before;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_before    <= 1'b1;
      core_acknowledge  <= 1'b0;
      core_request      <= 1'b1;
      config_valid      <= 1'b0;
      config_update     <= 1'b0;
      config_bank_map   <= RESET_BANK_MAP;
      config_round_mode <= '0;
    end else begin
      request_before   <= request_seen;
      core_acknowledge <= request_live;
      config_update    <= copy;
      if (copy) begin
        core_request      <= 1'b0;
        config_valid      <= 1'b1;
        config_bank_map   <= transfer_bank_map;
        config_round_mode <= transfer_round_mode;
      end
    end
  end

endmodule
