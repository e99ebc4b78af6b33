// ==========================================================================
// opn_output.sv: south-port destination operand registers
// ==========================================================================

module opn_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         select_valid,
  input  logic [63:0]  outer_a_out,
  input  logic [63:0]  outer_b_out,
  input  logic [63:0]  inner_a_out,
  input  logic [63:0]  inner_b_out,
  output logic         fma_valid,
  output logic [127:0] fma_a_data,
  output logic [127:0] fma_b_data
);

  logic convert_valid;
  logic result_valid;

  // ------------------------------------------------------------------------
  // Valid alongside the conversion stages
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      convert_valid <= 1'b0;
      result_valid  <= 1'b0;
      fma_valid     <= 1'b0;
    end else begin
      convert_valid <= select_valid;
      result_valid  <= convert_valid;
      fma_valid     <= result_valid;
    end
  end

  // ------------------------------------------------------------------------
  // Output register
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    fma_a_data <= {128{result_valid}} & {inner_a_out, outer_a_out};
    fma_b_data <= {128{result_valid}} & {inner_b_out, outer_b_out};
  end

endmodule
