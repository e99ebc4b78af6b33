// ==========================================================================
// opn_intake.sv: north-port source operand registers
// ==========================================================================

module opn_intake (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         src_valid,
  input  logic [127:0] src_a_data,
  input  logic [127:0] src_b_data,
  output logic         intake_valid,
  output logic [127:0] intake_a_data,
  output logic [127:0] intake_b_data
);

  logic intake_clk;

  // ------------------------------------------------------------------------
  // Operand registers
  // ------------------------------------------------------------------------
  opn_clock_gate u_intake_gate (
    .clk         (clk),
    .enable      (src_valid),
    .test_enable (test_mode),
    .gated_clk   (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    intake_a_data <= src_a_data;
    intake_b_data <= src_b_data;
  end

  // ------------------------------------------------------------------------
  // Beat valid
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_valid <= 1'b0;
    end else begin
      intake_valid <= src_valid;
    end
  end

endmodule
