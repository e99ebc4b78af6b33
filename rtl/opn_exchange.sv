// ==========================================================================
// opn_exchange.sv: spine-edge send, receive and command registers
// ==========================================================================

module opn_exchange
  import opn_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         intake_valid,
  input  logic [127:0] intake_a_data,
  input  logic [127:0] intake_b_data,
  output logic [255:0] exchange_out_data,
  input  logic [255:0] exchange_in_data,
  input  logic         seq_valid,
  input  command_t     seq_command,
  input  logic [7:0]   config_bank_map,
  output logic         command_valid,
  output logic [2:0]   command_kind,
  output logic         receive_valid,
  output command_t     receive_command,
  output logic [255:0] receive_data,
  output logic [7:0]   bank_map
);

  logic     send_clk;
  logic     receive_clk;
  command_t command;

  // ------------------------------------------------------------------------
  // Send register
  // ------------------------------------------------------------------------
  opn_clock_gate u_send_gate (
    .clk         (clk),
    .enable      (intake_valid),
    .test_enable (test_mode),
    .gated_clk   (send_clk)
  );

  // Slots 0 to 3: a outer, b outer, a inner, b inner
  always_ff @(posedge send_clk) begin
    exchange_out_data <= {intake_b_data[127:64], intake_a_data[127:64], intake_b_data[63:0], intake_a_data[63:0]};
  end

  // ------------------------------------------------------------------------
  // Command and configuration registers
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
    end else begin
      command_valid <= seq_valid;
    end
  end

  always_ff @(posedge clk) begin
    command  <= seq_command;
    bank_map <= config_bank_map;
  end

  assign command_kind = command.kind;

  // ------------------------------------------------------------------------
  // Receive register
  // ------------------------------------------------------------------------
  opn_clock_gate u_receive_gate (
    .clk         (clk),
    .enable      (command_valid),
    .test_enable (test_mode),
    .gated_clk   (receive_clk)
  );

  // Holds its beat while no command follows, so the second staging write
  // of a widening beat can still read it.
  always_ff @(posedge receive_clk) begin
    receive_data    <= exchange_in_data;
    receive_command <= command;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      receive_valid <= 1'b0;
    end else begin
      receive_valid <= command_valid;
    end
  end

  // ------------------------------------------------------------------------
  // Command checks
  // ------------------------------------------------------------------------
  // Checks are armed by the first reset, so that a power-up state is not
  // judged before the reset has reached this module.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && command_valid) begin
      assert (command.kind inside {KIND_WIDEN, KIND_SAME, KIND_NARROW, KIND_PAIR_WIDE, KIND_PAIR_NARROW})
        else $error("beat command with unused kind %0d", command.kind);
    end
    if (checks_armed && rst_n && command_valid && command.kind == KIND_WIDEN) begin
      assert (!seq_valid)
        else $error("beat command in the cycle after a widening beat");
    end
  end

endmodule
