// ==========================================================================
// opn_conflict_counters.sv: saturating conflict stall counters
// ==========================================================================

module opn_conflict_counters (
  input  logic        clk,
  input  logic        core_rst_n,
  input  logic [3:0]  conflict_stall,
  output logic [31:0] counts
);

  for (genvar pair = 0; pair < 4; pair++) begin : g_pair
    logic [7:0] count;

    always_ff @(posedge clk) begin
      if (!core_rst_n) begin
        count <= '0;
      end else if (conflict_stall[pair] && count != 8'hFF) begin
        count <= count + 8'd1;
      end
    end

    assign counts[8*pair +: 8] = count;
  end

endmodule
