// ==========================================================================
// opn_ring_station.sv: ring station answering four registers
// ==========================================================================

module opn_ring_station #(
  parameter logic [3:0] BASE_ADDRESS = 4'h0
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [7:0]  byte_in,
  output logic [7:0]  byte_out,
  input  logic [31:0] read_data,
  input  logic [3:0]  write_refused,
  output logic        access_valid,
  output logic        access_write,
  output logic [1:0]  access_address,
  output logic        write_valid,
  output logic [1:0]  write_address,
  output logic [7:0]  write_data
);

  // ------------------------------------------------------------------------
  // Command byte
  // ------------------------------------------------------------------------
  logic       data_phase;
  logic       command;
  logic       owned;
  logic       refused;
  logic       answer_read;
  logic       answer_write;
  logic       answer_drop;
  logic [1:0] answer_address;

  // A data byte may have bit 7 set, so bytes are told apart by position
  assign command = byte_in[7] && !data_phase;
  assign owned   = command && !byte_in[5] && byte_in[3:2] == BASE_ADDRESS[3:2];
  assign refused = byte_in[6] && write_refused[byte_in[1:0]];

  assign access_valid   = owned;
  assign access_write   = byte_in[6];
  assign access_address = byte_in[1:0];

  // ------------------------------------------------------------------------
  // Frame state
  // ------------------------------------------------------------------------
  // The frame position is tracked through a ring reset, and the data byte
  // of a command lost in the reset is dropped. Otherwise a data byte with
  // bit 7 set, arriving just after the reset, would be taken for a command.
  always_ff @(posedge ring_clk) begin
    data_phase     <= command;
    answer_address <= byte_in[1:0];
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      answer_read  <= 1'b0;
      answer_write <= 1'b0;
      answer_drop  <= command;
    end else begin
      answer_read  <= owned && !byte_in[6];
      answer_write <= owned && byte_in[6] && !refused;
      answer_drop  <= 1'b0;
    end
  end

  // ------------------------------------------------------------------------
  // Answer
  // ------------------------------------------------------------------------
  always_comb begin
    byte_out = byte_in;
    if (owned) begin
      byte_out[5] = 1'b1;
      byte_out[4] = refused;
    end else if (answer_drop) begin
      byte_out = '0;
    end else if (answer_read) begin
      byte_out = read_data[8*answer_address +: 8];
    end
  end

  assign write_valid   = answer_write;
  assign write_address = answer_address;
  assign write_data    = byte_in;

endmodule
