// ==========================================================================
// opn_ring.sv: control ring with registers and clock crossings
// ==========================================================================

module opn_ring
  import opn_pkg::*;
(
  input  logic       clk,
  input  logic       core_rst_n,
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic       test_mode,
  input  logic [7:0] ring_in,
  output logic [7:0] ring_out,
  output logic       config_valid,
  output logic       config_update,
  output logic [7:0] config_bank_map,
  output logic [4:0] config_round_mode,
  input  logic       core_ready,
  input  logic [3:0] conflict_stall,
  input  logic       plan_mismatch
);

  // ------------------------------------------------------------------------
  // Byte path
  // ------------------------------------------------------------------------
  logic [7:0] ring_in_q;
  logic [7:0] station0_out;
  logic [7:0] station1_out;

  // Station 0 answers the byte leaving the input register, station 1 the
  // byte entering the output register. The input register runs through a
  // ring reset so that the stations can follow the frames.
  always_ff @(posedge ring_clk) begin
    ring_in_q <= ring_in;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out <= '0;
    end else begin
      ring_out <= station1_out;
    end
  end

  // ------------------------------------------------------------------------
  // Stations
  // ------------------------------------------------------------------------
  logic [31:0] station0_read;
  logic [3:0]  station0_refused;
  logic        station0_access_valid;
  logic        station0_access_write;
  logic [1:0]  station0_access_address;
  logic        station0_write_valid;
  logic [1:0]  station0_write_address;
  logic [7:0]  station0_write_data;
  logic [31:0] conflicts;

  opn_ring_station #(
    .BASE_ADDRESS (RING_BANK_MAP)
  ) u_station0 (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .byte_in        (ring_in_q),
    .byte_out       (station0_out),
    .read_data      (station0_read),
    .write_refused  (station0_refused),
    .access_valid   (station0_access_valid),
    .access_write   (station0_access_write),
    .access_address (station0_access_address),
    .write_valid    (station0_write_valid),
    .write_address  (station0_write_address),
    .write_data     (station0_write_data)
  );

  // Every register of station 1 is read-only, so its access and write
  // outputs are left unread
  logic [14:0] station1_unused;

  opn_ring_station #(
    .BASE_ADDRESS (RING_CONFLICTS)
  ) u_station1 (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .byte_in        (station0_out),
    .byte_out       (station1_out),
    .read_data      (conflicts),
    .write_refused  (4'b0000),
    .access_valid   (station1_unused[0]),
    .access_write   (station1_unused[1]),
    .access_address (station1_unused[3:2]),
    .write_valid    (station1_unused[4]),
    .write_address  (station1_unused[6:5]),
    .write_data     (station1_unused[14:7])
  );

  // ------------------------------------------------------------------------
  // Core state seen by the ring
  // ------------------------------------------------------------------------
  logic core_running;
  logic core_ready_q;
  logic core_ready_seen;

  // Neither synchronizer is cleared by the ring reset, so both are valid in
  // the first cycle after it
  opn_sync2 u_core_reset_sync (
    .clk     (ring_clk),
    .clear_n (1'b1),
    .d       (core_rst_n),
    .q       (core_running)
  );

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      core_ready_q <= 1'b0;
    end else begin
      core_ready_q <= core_ready;
    end
  end

  opn_sync2 u_core_ready_sync (
    .clk     (ring_clk),
    .clear_n (1'b1),
    .d       (core_ready_q),
    .q       (core_ready_seen)
  );

  // ------------------------------------------------------------------------
  // BANK_MAP and ROUND_MODE
  // ------------------------------------------------------------------------
  logic [7:0] bank_map;
  logic [4:0] round_mode;
  logic       map_refused;
  logic [1:0] slot0;
  logic [1:0] slot1;
  logic [1:0] slot2;
  logic [1:0] slot3;
  logic       map_illegal;
  logic       bank_map_write;
  logic       round_mode_write;
  logic       config_send;

  assign slot0 = station0_write_data[1:0];
  assign slot1 = station0_write_data[3:2];
  assign slot2 = station0_write_data[5:4];
  assign slot3 = station0_write_data[7:6];

  // One bank named by three or four slots
  assign map_illegal = (slot0 == slot1 && slot1 == slot2)
                    || (slot0 == slot1 && slot1 == slot3)
                    || (slot0 == slot2 && slot2 == slot3)
                    || (slot1 == slot2 && slot2 == slot3);

  assign bank_map_write   = station0_write_valid && station0_write_address == RING_BANK_MAP[1:0];
  assign round_mode_write = station0_write_valid && station0_write_address == RING_ROUND_MODE[1:0];
  assign config_send      = (bank_map_write && !map_illegal) || round_mode_write;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      bank_map    <= RESET_BANK_MAP;
      round_mode  <= '0;
      map_refused <= 1'b0;
    end else begin
      if (bank_map_write) begin
        map_refused <= map_illegal;
      end
      if (bank_map_write && !map_illegal) begin
        bank_map <= station0_write_data;
      end
      if (round_mode_write) begin
        round_mode <= station0_write_data[4:0];
      end
    end
  end

  // ------------------------------------------------------------------------
  // Configuration transfer
  // ------------------------------------------------------------------------
  logic config_busy;

  opn_ring_config u_config (
    .ring_clk          (ring_clk),
    .ring_rst_n        (ring_rst_n),
    .send              (config_send),
    .bank_map          (bank_map),
    .round_mode        (round_mode),
    .busy              (config_busy),
    .core_running      (core_running),
    .clk               (clk),
    .core_rst_n        (core_rst_n),
    .config_valid      (config_valid),
    .config_update     (config_update),
    .config_bank_map   (config_bank_map),
    .config_round_mode (config_round_mode)
  );

  // ------------------------------------------------------------------------
  // Conflict counters and snapshot
  // ------------------------------------------------------------------------
  logic [31:0] counts;
  logic        snapshot_write;
  logic        snapshot_busy;
  logic        snapshot_refused;
  logic        snapshot_start;
  logic        snapshot_fail;
  logic        snapshot_done;
  logic        snapshot_failed;
  logic        snapshot_mismatch;

  opn_conflict_counters u_counters (
    .clk            (clk),
    .core_rst_n     (core_rst_n),
    .conflict_stall (conflict_stall),
    .counts         (counts)
  );

  // A busy snapshot refuses a request before a core reset does
  assign snapshot_write   = station0_access_valid && station0_access_write
                         && station0_access_address == RING_SNAPSHOT[1:0];
  assign snapshot_refused = snapshot_busy || !core_running;
  assign snapshot_start   = snapshot_write && !snapshot_refused;
  assign snapshot_fail    = snapshot_write && !snapshot_busy && !core_running;

  opn_ring_snapshot u_snapshot (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .start         (snapshot_start),
    .fail          (snapshot_fail),
    .busy          (snapshot_busy),
    .done          (snapshot_done),
    .failed        (snapshot_failed),
    .mismatch      (snapshot_mismatch),
    .conflicts     (conflicts),
    .clk           (clk),
    .test_mode     (test_mode),
    .counts        (counts),
    .plan_mismatch (plan_mismatch)
  );

  // ------------------------------------------------------------------------
  // Station 0 registers
  // ------------------------------------------------------------------------
  logic [7:0] status;

  assign status = {
    1'b0,
    snapshot_failed,
    snapshot_mismatch,
    map_refused,
    snapshot_done,
    snapshot_busy,
    config_busy,
    core_ready_seen
  };

  // SNAPSHOT reads as zero
  assign station0_read    = {8'h00, status, 3'b000, round_mode, bank_map};
  assign station0_refused = {snapshot_refused, 3'b000};

endmodule
