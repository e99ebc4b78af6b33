// ==========================================================================
// opn_read_queue.sv: in-order queue of destination beat reads
// ==========================================================================

module opn_read_queue #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 24
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             push,
  input  logic             push_double,
  input  logic [WIDTH-1:0] push_data,
  input  logic [WIDTH-1:0] push_second_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] write_second_index;
  logic [INDEX_BITS-1:0] write_index_next;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_pushed;
  logic [DEPTH-1:0]      entry_load;
  logic [DEPTH-1:0]      entry_second;
  logic [DEPTH-1:0]      entry_clk;
  logic [WIDTH-1:0]      entries [DEPTH];

  // ------------------------------------------------------------------------
  // Pointers
  // ------------------------------------------------------------------------
  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    if (index == INDEX_BITS'(DEPTH - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  assign write_second_index = next_index(write_index);

  always_comb begin
    write_index_next = write_index;
    if (push_double) begin
      write_index_next = next_index(write_second_index);
    end else if (push) begin
      write_index_next = write_second_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      write_index <= write_index_next;
      if (pop) begin
        read_index <= next_index(read_index);
        count      <= count_pushed - 1'b1;
      end else begin
        count      <= count_pushed;
      end
    end
  end

  // Pop arrives late from the scheduler, so it only picks one of two sums
  assign count_pushed = count + COUNT_BITS'(push) + COUNT_BITS'(push_double);

  assign head_valid = count != '0;
  assign head_data  = entries[read_index];

  // ------------------------------------------------------------------------
  // Storage
  // ------------------------------------------------------------------------
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      entry_second[i] = push_double && write_second_index == INDEX_BITS'(i);
      entry_load[i]   = (push && write_index == INDEX_BITS'(i)) || entry_second[i];
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry

    opn_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk[i])
    );

    logic [WIDTH-1:0] entry_register;

    always_ff @(posedge entry_clk[i]) begin
      entry_register <= entry_second[i] ? push_second_data : push_data;
    end

    assign entries[i] = entry_register;

  end

  // ------------------------------------------------------------------------
  // Queue checks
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
    if (checks_armed && rst_n) begin
      assert (int'(count) + int'(push) + int'(push_double) - int'(pop) <= DEPTH)
        else $error("read queue overflow");
      assert (!pop || head_valid)
        else $error("read queue popped while empty");
      assert (!push_double || push)
        else $error("second entry pushed without the first");
    end
  end

endmodule
