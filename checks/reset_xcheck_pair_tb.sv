// ==========================================================================
// reset_xcheck_pair_tb.sv: known control outputs of the partition netlist
// ==========================================================================

module reset_xcheck_pair_tb;

  // ------------------------------------------------------------------------
  // Timing
  // ------------------------------------------------------------------------
  localparam realtime PERIOD = 0.893ns;
  localparam int      RESET  = 40;
  localparam int      ACTED  = 8;
  localparam int      IDLE   = 200;

  // ------------------------------------------------------------------------
  // Ports
  // ------------------------------------------------------------------------
  logic         clk = 1'b0;
  logic         rst_n;
  logic         fma_valid;
  logic [127:0] fma_a_data;
  logic [127:0] fma_b_data;
  logic [255:0] exchange_out_data;
  logic         status_conflict;
  logic [23:0]  scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // The spine holds seq_valid low and the bank map at its reset value
  // through a core reset. Every data input is left unknown.
  opn_pair dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .src_valid         (1'b0),
    .src_a_data        ('x),
    .src_b_data        ('x),
    .fma_valid         (fma_valid),
    .fma_a_data        (fma_a_data),
    .fma_b_data        (fma_b_data),
    .exchange_out_data (exchange_out_data),
    .exchange_in_data  ('x),
    .seq_valid         (1'b0),
    .seq_command       ('x),
    .config_bank_map   (8'hE4),
    .status_conflict   (status_conflict),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           ('x),
    .scan_out          (scan_out)
  );

  // ------------------------------------------------------------------------
  // Samples
  // ------------------------------------------------------------------------
  localparam int OUTPUTS = 4;
  string   names   [OUTPUTS] = '{"fma_valid", "status_conflict", "fma_a_data", "fma_b_data"};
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
    sample(0, !$isunknown(fma_valid));
    sample(1, !$isunknown(status_conflict));
    sample(2, !$isunknown(fma_a_data));
    sample(3, !$isunknown(fma_b_data));
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  // The partition's reset is synchronous: it comes from a register of the
  // spine, so it changes just after a rising edge.
  initial begin
    for (int index = 0; index < OUTPUTS; index++) begin
      known[index] = -1;
      samples[index] = 0;
      unknown[index] = 0;
    end
    rst_n = 1'bx;

    @(posedge clk);
    #(PERIOD / 10);
    rst_n = 1'b0;

    repeat (ACTED) @(posedge clk);
    judging = 1'b1;
    repeat (RESET - ACTED) @(posedge clk);
    #(PERIOD / 10);
    rst_n = 1'b1;

    repeat (IDLE) @(posedge clk);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("XCHECK output %s known_from_ns %0.3f samples %0d unknown %0d",
               names[index], known[index] < 0 ? -1.0 : known[index] / 1ns,
               samples[index], unknown[index]);
    end
    $display("XCHECK END");
    $finish;
  end

endmodule
