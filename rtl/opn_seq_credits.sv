// ==========================================================================
// opn_seq_credits.sv: FMA credit count
// ==========================================================================

module opn_seq_credits
  import opn_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       fma_credit,
  input  logic       accepted,
  input  logic [3:0] dest_beats,
  input  logic [3:0] plan_dest_beats,
  output logic       credits_free,
  output logic       credit_returned
);

  localparam int COUNT_BITS = $clog2(FMA_CREDITS + 1);

  // ------------------------------------------------------------------------
  // Elaboration checks
  // ------------------------------------------------------------------------
  if (FMA_CREDITS < 8) begin : g_credits_too_few
    $error("FMA_CREDITS must cover the eight beats of the largest operation");
  end

  if (FMA_CREDITS > 63) begin : g_credits_too_many
    $error("FMA_CREDITS is limited to 63");
  end

  // ------------------------------------------------------------------------
  // Count
  // ------------------------------------------------------------------------
  // A credit on the port in cycle x is counted by the check in x+1. The
  // check reads registered thresholds of the count, with a second set one
  // lower for a cycle in which a credit has just come back.
  logic [COUNT_BITS-1:0] credit_count;
  logic [COUNT_BITS:0]   credit_total;
  logic [COUNT_BITS:0]   credit_reserved;
  logic [COUNT_BITS-1:0] count_kept;
  logic [COUNT_BITS-1:0] count_taken;
  logic [COUNT_BITS-1:0] count_next;
  logic [3:0]            count_at_least;
  logic [3:0]            count_near;

  // Both outcomes are formed before the late acceptance picks one
  assign credit_total    = credit_count + credit_returned;
  assign credit_reserved = accepted ? (COUNT_BITS+1)'(plan_dest_beats) : '0;
  assign count_kept      = COUNT_BITS'(credit_total);
  assign count_taken     = COUNT_BITS'(credit_total - (COUNT_BITS+1)'(plan_dest_beats));
  assign count_next      = accepted ? count_taken : count_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_returned <= 1'b0;
      credit_count    <= COUNT_BITS'(FMA_CREDITS);
      count_at_least  <= 4'hF;
      count_near      <= 4'hF;
    end else begin
      credit_returned <= fma_credit;
      credit_count    <= count_next;
      for (int k = 0; k < 4; k++) begin
        count_at_least[k] <= accepted ? (count_taken >= COUNT_BITS'(1 << k))
                                      : (count_kept >= COUNT_BITS'(1 << k));
        count_near[k]     <= accepted ? (count_taken >= COUNT_BITS'((1 << k) - 1))
                                      : (count_kept >= COUNT_BITS'((1 << k) - 1));
      end
    end
  end

  // dest_beats is a power of two
  assign credits_free = credit_returned ? ((count_near & dest_beats) != 4'h0)
                                        : ((count_at_least & dest_beats) != 4'h0);

  // ------------------------------------------------------------------------
  // Assertions
  // ------------------------------------------------------------------------
  // Checks are armed by the first reset, so that a power-up state is not
  // judged before the reset has reached this module.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  credit_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    credit_total <= (COUNT_BITS+1)'(FMA_CREDITS))
    else $error("more FMA credits returned than reserved");

  credit_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
    credit_total >= credit_reserved)
    else $error("operation accepted without its FMA credits");

endmodule
