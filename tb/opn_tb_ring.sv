// ==========================================================================
// opn_tb_ring.sv: control ring driver and monitor
// ==========================================================================

`timescale 1ns/1ps

module opn_tb_ring (
  input  logic       ring_clk,
  output logic       ring_rst_n,
  output logic [7:0] ring_in,
  input  logic [7:0] ring_out
);

  import opn_pkg::*;
  import opn_model_pkg::*;

  // ------------------------------------------------------------------------
  // Bench constants
  // ------------------------------------------------------------------------
  localparam int  FRAMES        = 64;
  localparam int  HISTORY       = 16;
  localparam int  BURST         = 12;
  localparam int  ERROR_PRINTS  = 30;
  localparam real PERIOD        = 5.0;
  localparam real DRIVE_DELAY   = 0.250;
  localparam real SAMPLE_MARGIN = 0.200;

  localparam logic [1:0] BYTE_IDLE    = 2'd0;
  localparam logic [1:0] BYTE_COMMAND = 2'd1;
  localparam logic [1:0] BYTE_DATA    = 2'd2;

  // ------------------------------------------------------------------------
  // State
  // ------------------------------------------------------------------------
  int          errors        = 0;
  bit          trace         = 1'b0;
  int          ring_cycle    = 0;
  int          gap_max       = 2;
  logic [63:0] random_state  = 64'h2545_F491_4F6C_DD1D;

  logic [7:0]  sent_byte [HISTORY];
  logic [1:0]  sent_kind [HISTORY];
  int          sent_frame [HISTORY];

  logic [7:0]  tx_command [$];
  logic [7:0]  tx_data [$];
  int          tx_id [$];
  int          next_frame    = 0;
  int          data_frame    = -1;
  logic [7:0]  data_byte;
  int          gap_left      = 0;

  logic [7:0]  frame_command [FRAMES];
  logic [7:0]  answer_command [FRAMES];
  logic [7:0]  answer_data [FRAMES];
  bit          answer_ready [FRAMES];
  bit          answer_lost [FRAMES];
  bit          frame_lost [FRAMES];
  int          data_sent [FRAMES];

  int          reset_request    = 0;
  bit          reset_active     = 1'b0;
  int          reset_low_cycle  = -1000;
  int          reset_high_cycle = -1000;
  bit          reset_seen       = 1'b0;
  bit          reset_acted      = 1'b0;
  int          reset_low_run    = 0;
  bit          release_frame    = 1'b0;
  logic [7:0]  release_command;
  logic [7:0]  release_data;
  int          release_id;

  // register model
  logic [7:0]  expected_map     = 8'(RESET_BANK_MAP);
  logic [7:0]  expected_mode    = 8'h00;
  bit          map_refused      = 1'b0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS) begin
      $display("ERROR ring cycle %0d: %s", ring_cycle, message);
    end
  endfunction

  function automatic logic [63:0] random64();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state;
  endfunction

  function automatic void seed(input int value);
    random_state = 64'h2545_F491_4F6C_DD1D ^ (64'(value) * 64'h0000_0100_0000_01B3);
    if (random_state == 64'd0) begin
      random_state = 64'd1;
    end
  endfunction

  // Frames sent from two cycles before the reset until it has passed the
  // synchronizer are lost
  function automatic bit lost_cycle(input int sent_cycle);
    return sent_cycle >= reset_low_cycle - 2 && (ring_rst_n == 1'b0 || sent_cycle <= reset_high_cycle + 1);
  endfunction

  // ------------------------------------------------------------------------
  // Drive phase
  // ------------------------------------------------------------------------
  task automatic drive_cycle();
    int index;
    int id;

    if (reset_request > 0) begin
      if (!reset_active) begin
        ring_rst_n = 1'b0;
        reset_active = 1'b1;
        reset_low_cycle = ring_cycle;
        reset_seen = 1'b1;
      end
      reset_request--;
    end else if (reset_active) begin
      ring_rst_n = 1'b1;
      reset_active = 1'b0;
      reset_high_cycle = ring_cycle;
    end

    index = ring_cycle % HISTORY;
    if (data_frame >= 0) begin
      ring_in = data_byte;
      sent_kind[index]  = BYTE_DATA;
      sent_frame[index] = data_frame;
      data_sent[data_frame % FRAMES] = ring_cycle;
      data_frame = -1;
    end else if (release_frame && ring_rst_n && ring_cycle == reset_high_cycle + 2) begin
      release_frame = 1'b0;
      ring_in = release_command;
      sent_kind[index]  = BYTE_COMMAND;
      sent_frame[index] = release_id;
      data_frame = release_id;
      data_byte  = release_data;
    end else if (tx_id.size() != 0 && gap_left == 0 && !(release_frame && ring_rst_n)) begin
      id = tx_id.pop_front();
      ring_in = tx_command.pop_front();
      sent_kind[index]  = BYTE_COMMAND;
      sent_frame[index] = id;
      data_frame = id;
      data_byte  = tx_data.pop_front();
      gap_left   = int'(random64() % 64'(gap_max + 1));
    end else begin
      ring_in = 8'h00;
      sent_kind[index]  = BYTE_IDLE;
      sent_frame[index] = -1;
      if (gap_left > 0) begin
        gap_left--;
      end
    end
    sent_byte[index] = ring_in;
  endtask

  // ------------------------------------------------------------------------
  // Sample phase
  // ------------------------------------------------------------------------
  task automatic sample_cycle();
    int         index;
    int         sent_cycle;
    int         id;
    logic [7:0] command;
    logic [7:0] sent;

    // Nothing is judged before the first ring reset has passed the
    // synchronizer and reached the output register
    reset_low_run = ring_rst_n ? 0 : reset_low_run + 1;
    if (reset_low_run >= 3) begin
      reset_acted = 1'b1;
    end
    sent_cycle = ring_cycle - 2;
    if (!reset_acted || sent_cycle < 1) begin
      return;
    end
    if (reset_seen && ring_rst_n && ring_cycle - reset_high_cycle > 4 && $isunknown(ring_out)) begin
      fail($sformatf("ring_out unknown: %b", ring_out));
    end

    // held at zero through the reset
    if (reset_seen && ring_cycle >= reset_low_cycle + 4 && (!ring_rst_n || ring_cycle <= reset_high_cycle + 2)) begin
      if (ring_out !== 8'h00) begin
        fail($sformatf("ring_out %h during the ring reset", ring_out));
      end
    end

    index = sent_cycle % HISTORY;
    sent  = sent_byte[index];
    id    = sent_frame[index];
    if (lost_cycle(sent_cycle) || (sent_kind[index] == BYTE_DATA && frame_lost[id % FRAMES])) begin
      if (sent_kind[index] == BYTE_COMMAND) begin
        frame_lost[id % FRAMES] = 1'b1;
      end
      if (sent_kind[index] == BYTE_DATA) begin
        answer_lost[id % FRAMES]  = 1'b1;
        answer_ready[id % FRAMES] = 1'b1;
      end
      return;
    end

    case (sent_kind[index])
      BYTE_IDLE: begin
        if (ring_out !== sent) begin
          fail($sformatf("idle byte %h came back as %h", sent, ring_out));
        end
      end
      BYTE_COMMAND: begin
        answer_command[id % FRAMES] = ring_out;
        if (sent[5] || sent[3:0] > 4'h7) begin
          if (ring_out !== sent) begin
            fail($sformatf("frame %h for no station changed to %h", sent, ring_out));
          end
        end else if (ring_out[7:6] !== sent[7:6] || ring_out[3:0] !== sent[3:0] || ring_out[5] !== 1'b1) begin
          fail($sformatf("command byte %h answered as %h", sent, ring_out));
        end
      end
      default: begin
        command = frame_command[id % FRAMES];
        answer_data[id % FRAMES] = ring_out;
        if ((command[6] || command[5] || command[3:0] > 4'h7) && ring_out !== sent) begin
          fail($sformatf("data byte %h of frame %h changed to %h", sent, command, ring_out));
        end
        if ($isunknown(ring_out)) begin
          fail($sformatf("data byte of frame %h unknown", command));
        end
        answer_lost[id % FRAMES]  = 1'b0;
        answer_ready[id % FRAMES] = 1'b1;
      end
    endcase
  endtask

  // ------------------------------------------------------------------------
  // Test sequence interface
  // ------------------------------------------------------------------------
  function automatic int send_frame(input logic [7:0] command, input logic [7:0] data);
    int id;

    id = next_frame;
    next_frame++;
    frame_command[id % FRAMES] = command;
    answer_ready[id % FRAMES]  = 1'b0;
    frame_lost[id % FRAMES]    = 1'b0;
    data_sent[id % FRAMES]     = -1;
    tx_command.push_back(command);
    tx_data.push_back(data);
    tx_id.push_back(id);
    return id;
  endfunction

  // Ring cycle in which the data byte of a frame entered ring_in, or -1
  function automatic int data_cycle(input int id);
    return data_sent[id % FRAMES];
  endfunction

  task automatic wait_answer(input int id, output logic [7:0] response, output logic [7:0] value, output bit lost);
    while (!answer_ready[id % FRAMES]) begin
      @(posedge ring_clk);
    end
    response = answer_command[id % FRAMES];
    value    = answer_data[id % FRAMES];
    lost     = answer_lost[id % FRAMES];
    if (trace) begin
      $display("TRACE ring cycle %0d: frame %h answered %h %h, lost %b", ring_cycle, frame_command[id % FRAMES],
               response, value, lost);
    end
  endtask

  task automatic transfer(input logic [7:0] command, input logic [7:0] data,
                          output logic [7:0] response, output logic [7:0] value, output bit lost);
    wait_answer(send_frame(command, data), response, value, lost);
  endtask

  // Reads of one register in back-to-back frames, one every two ring cycles
  // after an idle lead of the given length
  task automatic read_burst(input logic [3:0] address, input int lead, output logic [7:0] values [BURST]);
    int         ids [BURST];
    int         saved_gap;
    logic [7:0] response;
    bit         lost;

    saved_gap = gap_max;
    gap_max   = 0;
    while (tx_id.size() != 0 || gap_left != 0) begin
      @(posedge ring_clk);
    end
    repeat (lead) @(posedge ring_clk);
    for (int index = 0; index < BURST; index++) begin
      ids[index] = send_frame({2'b10, 2'b00, address}, 8'(random64()));
    end
    for (int index = 0; index < BURST; index++) begin
      wait_answer(ids[index], response, values[index], lost);
      if (lost || response !== {4'b1010, address}) begin
        fail($sformatf("read of address %0d in a burst answered %h (lost %b)", address, response, lost));
      end
    end
    gap_max = saved_gap;
  endtask

  // Frames queued together, sent without gaps
  task automatic write_pair(input logic [3:0] address, input logic [7:0] first, input logic [7:0] second);
    int         ids [2];
    int         saved_gap;
    logic [7:0] response;
    logic [7:0] value;
    bit         lost;

    saved_gap = gap_max;
    gap_max   = 0;
    ids[0] = send_frame({2'b11, 2'b00, address}, first);
    ids[1] = send_frame({2'b11, 2'b00, address}, second);
    for (int index = 0; index < 2; index++) begin
      wait_answer(ids[index], response, value, lost);
      if (lost || response !== {4'b1110, address}) begin
        fail($sformatf("write to address %0d in a pair answered %h (lost %b)", address, response, lost));
      end
    end
    gap_max = saved_gap;
    for (int index = 0; index < 2; index++) begin
      value = index == 0 ? first : second;
      if (address == RING_BANK_MAP) begin
        map_refused = !map_legal(value);
        if (map_legal(value)) begin
          expected_map = value;
        end
      end
      if (address == RING_ROUND_MODE) begin
        expected_mode = value;
      end
    end
  endtask

  // not_ready: 0 or 1 as expected, 2 for either
  task automatic write_register(input logic [3:0] address, input logic [7:0] data, input int not_ready = 0);
    logic [7:0] response;
    logic [7:0] value;
    bit         lost;

    transfer({2'b11, 2'b00, address}, data, response, value, lost);
    if (lost) begin
      fail($sformatf("write of %h to address %0d lost", data, address));
      return;
    end
    if (not_ready != 2 && response[4] !== 1'(not_ready)) begin
      fail($sformatf("write to address %0d answered with not_ready %b", address, response[4]));
    end
    if (address == RING_BANK_MAP) begin
      if (map_legal(data)) begin
        expected_map = data;
        map_refused  = 1'b0;
      end else begin
        map_refused = 1'b1;
      end
    end
    if (address == RING_ROUND_MODE) begin
      expected_mode = data;
    end
  endtask

  task automatic read_register(input logic [3:0] address, output logic [7:0] data, input int not_ready = 0);
    logic [7:0] response;
    bit         lost;

    transfer({2'b10, 2'b00, address}, 8'(random64()), response, data, lost);
    if (lost) begin
      fail($sformatf("read of address %0d lost", address));
      return;
    end
    if (not_ready != 2 && response[4] !== 1'(not_ready)) begin
      fail($sformatf("read of address %0d answered with not_ready %b", address, response[4]));
    end
    if (address == RING_BANK_MAP && data !== expected_map) begin
      fail($sformatf("BANK_MAP reads %h, expected %h", data, expected_map));
    end
    if (address == RING_ROUND_MODE && data !== expected_mode) begin
      fail($sformatf("ROUND_MODE reads %h, expected %h", data, expected_mode));
    end
  endtask

  // Returns once the reset has passed the synchronizer
  task automatic ring_reset(input int length);
    reset_request = length;
    @(posedge ring_clk);
    while (reset_request != 0 || reset_active) begin
      @(posedge ring_clk);
    end
    @(posedge ring_clk);
    expected_map  = 8'(RESET_BANK_MAP);
    expected_mode = 8'h00;
    map_refused   = 1'b0;
  endtask

  // A frame entering ring_in in the first cycle after the reset has passed
  // the synchronizer
  task automatic ring_reset_with_frame(input int length, input logic [7:0] command, input logic [7:0] data,
                                       output logic [7:0] response, output logic [7:0] value, output bit lost);
    int id;

    id = next_frame;
    next_frame++;
    frame_command[id % FRAMES] = command;
    answer_ready[id % FRAMES]  = 1'b0;
    frame_lost[id % FRAMES]    = 1'b0;
    release_id      = id;
    release_command = command;
    release_data    = data;
    release_frame   = 1'b1;
    ring_reset(length);
    while (!answer_ready[id % FRAMES]) begin
      @(posedge ring_clk);
    end
    response = answer_command[id % FRAMES];
    value    = answer_data[id % FRAMES];
    lost     = answer_lost[id % FRAMES];
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // ------------------------------------------------------------------------
  // Cycle loop
  // ------------------------------------------------------------------------
  initial begin
    ring_rst_n = 1'b0;
    ring_in    = 8'h00;
    trace      = $test$plusargs("trace");
    for (int index = 0; index < FRAMES; index++) begin
      data_sent[index] = -1;
    end
    for (int index = 0; index < HISTORY; index++) begin
      sent_kind[index]  = BYTE_IDLE;
      sent_byte[index]  = 8'h00;
      sent_frame[index] = -1;
    end
    forever begin
      @(posedge ring_clk);
      #(DRIVE_DELAY);
      ring_cycle++;
      drive_cycle();
      #(PERIOD - DRIVE_DELAY - SAMPLE_MARGIN);
      sample_cycle();
    end
  end

endmodule
