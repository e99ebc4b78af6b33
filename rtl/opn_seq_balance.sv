// ==========================================================================
// opn_seq_balance.sv: planned against reported bank conflicts
// ==========================================================================

module opn_seq_balance (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pairs_released,
  input  logic [3:0] status_conflict,
  input  logic       accepted,
  input  logic [3:0] conflicts,
  input  logic       reads_done,
  output logic [3:0] conflict_stall,
  output logic       plan_mismatch
);

  // ------------------------------------------------------------------------
  // Stall reports
  // ------------------------------------------------------------------------
  // Reports count from the second cycle after the partitions leave reset,
  // when the captured status no longer holds a value from before the reset.
  // The ring's conflict counters get the same masked reports.
  logic       reports_live;
  logic [3:0] status_held;

  always_ff @(posedge clk) begin
    status_held <= status_conflict;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reports_live <= 1'b0;
    end else begin
      reports_live <= pairs_released;
    end
  end

  // ------------------------------------------------------------------------
  // Balance for each partition
  // ------------------------------------------------------------------------
  // Checks are armed by the first reset, so that a power-up state is not
  // judged before the reset has reached this module.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Planned stalls join the balance a cycle after the plan update, long
  // before the first read of the operation.
  logic [5:0] balance [4];
  logic [3:0] planned;
  logic [3:0] reported;
  logic [3:0] balance_short;
  logic [3:0] balance_left;
  logic       reports_differ;
  logic       mismatch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      planned <= 4'd0;
    end else begin
      planned <= accepted ? conflicts : 4'd0;
    end
  end

  assign reported       = reports_live ? status_held : 4'd0;
  assign conflict_stall = reported;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      balance_short[p] = reported[p] && (balance[p] == 6'd0) && (planned == 4'd0);
      balance_left[p]  = reports_live && reads_done && (balance[p] != 6'd0);
    end
  end

  assign reports_differ = (reported != 4'h0) && (reported != 4'hF);
  assign mismatch       = reports_differ || (balance_short != 4'h0) || (balance_left != 4'h0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        balance[p] <= 6'd0;
      end
      plan_mismatch <= 1'b0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        balance[p] <= balance[p] + 6'(planned) - 6'(reported[p]);
      end
      plan_mismatch <= plan_mismatch || mismatch;
    end
  end

  plan_against_report: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    !mismatch)
    else $error("bank conflict stalls differ from the plan");

endmodule
