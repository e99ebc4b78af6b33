diff --git a/rtl/opn_ring.sv b/rtl/opn_ring.sv
index a089e95..2592885 100644
--- a/rtl/opn_ring.sv
+++ b/rtl/opn_ring.sv
@@ -18,7 +18,8 @@ module opn_ring
   output logic [4:0] config_round_mode,
   input  logic       core_ready,
   input  logic [3:0] conflict_stall,
-  input  logic       plan_mismatch
+  input  logic       plan_mismatch,
+  input  logic       credit_error
 );
 
   // ------------------------------------------------------------------------
@@ -206,6 +207,7 @@ module opn_ring
   logic        snapshot_done;
   logic        snapshot_failed;
   logic        snapshot_mismatch;
+  logic        snapshot_credit_error;
 
   opn_conflict_counters u_counters (
     .clk            (clk),
@@ -230,11 +232,13 @@ module opn_ring
     .done          (snapshot_done),
     .failed        (snapshot_failed),
     .mismatch      (snapshot_mismatch),
+    .credit_error  (snapshot_credit_error),
     .conflicts     (conflicts),
     .clk           (clk),
     .test_mode     (test_mode),
     .counts        (counts),
-    .plan_mismatch (plan_mismatch)
+    .plan_mismatch (plan_mismatch),
+    .core_error    (credit_error)
   );
 
   // ------------------------------------------------------------------------
@@ -243,7 +247,7 @@ module opn_ring
   logic [7:0] status;
 
   assign status = {
-    1'b0,
+    snapshot_credit_error,
     snapshot_failed,
     snapshot_mismatch,
     map_refused,
diff --git a/rtl/opn_ring_snapshot.sv b/rtl/opn_ring_snapshot.sv
index e78d2b6..eb16edb 100644
--- a/rtl/opn_ring_snapshot.sv
+++ b/rtl/opn_ring_snapshot.sv
@@ -11,17 +11,20 @@ module opn_ring_snapshot (
   output logic        done,
   output logic        failed,
   output logic        mismatch,
+  output logic        credit_error,
   output logic [31:0] conflicts,
   input  logic        clk,
   input  logic        test_mode,
   input  logic [31:0] counts,
-  input  logic        plan_mismatch
+  input  logic        plan_mismatch,
+  input  logic        core_error
 );
 
   logic        ring_request;
   logic        core_acknowledge;
   logic [31:0] hold_counts;
   logic        hold_mismatch;
+  logic        hold_credit_error;
 
   // ------------------------------------------------------------------------
   // Ring side
@@ -70,11 +73,13 @@ module opn_ring_snapshot (
   // Captured values
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
-      conflicts <= '0;
-      mismatch  <= 1'b0;
+      conflicts    <= '0;
+      mismatch     <= 1'b0;
+      credit_error <= 1'b0;
     end else if (capture) begin
-      conflicts <= hold_counts;
-      mismatch  <= hold_mismatch;
+      conflicts    <= hold_counts;
+      mismatch     <= hold_mismatch;
+      credit_error <= hold_credit_error;
     end
   end
 
@@ -109,8 +114,9 @@ module opn_ring_snapshot (
   );
 
   always_ff @(posedge hold_clk) begin
-    hold_counts   <= counts;
-    hold_mismatch <= plan_mismatch;
+    hold_counts       <= counts;
+    hold_mismatch     <= plan_mismatch;
+    hold_credit_error <= core_error;
   end
 
 endmodule
diff --git a/rtl/opn_seq_credits.sv b/rtl/opn_seq_credits.sv
index 884968b..ef077ab 100644
--- a/rtl/opn_seq_credits.sv
+++ b/rtl/opn_seq_credits.sv
@@ -12,7 +12,8 @@ module opn_seq_credits
   input  logic [3:0] dest_beats,
   input  logic [3:0] plan_dest_beats,
   output logic       credits_free,
-  output logic       credit_returned
+  output logic       credit_counted,
+  output logic       credit_error
 );
 
   localparam int COUNT_BITS = $clog2(FMA_CREDITS + 1);
@@ -34,6 +35,8 @@ module opn_seq_credits
   // A credit on the port in cycle x is counted by the check in x+1. The
   // check reads registered thresholds of the count, with a second set one
   // lower for a cycle in which a credit has just come back.
+  logic                  credit_returned;
+  logic                  credit_dropped;
   logic [COUNT_BITS-1:0] credit_count;
   logic [COUNT_BITS:0]   credit_total;
   logic [COUNT_BITS:0]   credit_reserved;
@@ -43,8 +46,13 @@ module opn_seq_credits
   logic [3:0]            count_at_least;
   logic [3:0]            count_near;
 
+  // A credit that finds the count full was never reserved. It is dropped
+  // here and kept from the scoreboard, so that both stay in step.
+  assign credit_dropped = credit_returned && credit_count == COUNT_BITS'(FMA_CREDITS);
+  assign credit_counted = credit_returned && !credit_dropped;
+
   // Both outcomes are formed before the late acceptance picks one
-  assign credit_total    = credit_count + credit_returned;
+  assign credit_total    = credit_count + credit_counted;
   assign credit_reserved = accepted ? (COUNT_BITS+1)'(plan_dest_beats) : '0;
   assign count_kept      = COUNT_BITS'(credit_total);
   assign count_taken     = COUNT_BITS'(credit_total - (COUNT_BITS+1)'(plan_dest_beats));
@@ -69,8 +77,19 @@ module opn_seq_credits
   end
 
   // dest_beats is a power of two
-  assign credits_free = credit_returned ? ((count_near & dest_beats) != 4'h0)
-                                        : ((count_at_least & dest_beats) != 4'h0);
+  assign credits_free = credit_counted ? ((count_near & dest_beats) != 4'h0)
+                                       : ((count_at_least & dest_beats) != 4'h0);
+
+  // ------------------------------------------------------------------------
+  // Error
+  // ------------------------------------------------------------------------
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      credit_error <= 1'b0;
+    end else begin
+      credit_error <= credit_error || credit_dropped;
+    end
+  end
 
   // ------------------------------------------------------------------------
   // Assertions
@@ -87,7 +106,7 @@ module opn_seq_credits
 
   credit_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     credit_total <= (COUNT_BITS+1)'(FMA_CREDITS))
-    else $error("more FMA credits returned than reserved");
+    else $error("FMA credit count above FMA_CREDITS");
 
   credit_underflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
     credit_total >= credit_reserved)
diff --git a/rtl/opn_sequencer.sv b/rtl/opn_sequencer.sv
index 5ea0df5..a943796 100644
--- a/rtl/opn_sequencer.sv
+++ b/rtl/opn_sequencer.sv
@@ -20,6 +20,7 @@ module opn_sequencer
   output logic        core_ready,
   output logic [3:0]  conflict_stall,
   output logic        plan_mismatch,
+  output logic        credit_error,
 
   input  logic        pairs_released,
   input  logic [3:0]  status_conflict,
@@ -48,7 +49,7 @@ module opn_sequencer
   logic [7:0]  bank_map;
   logic        reads_done;
   logic        credits_free;
-  logic        credit_returned;
+  logic        credit_counted;
   logic        hazard_free;
 
   logic [3:0]  dest_beats;
@@ -174,7 +175,8 @@ module opn_sequencer
     .dest_beats      (dest_beats),
     .plan_dest_beats (plan_dest_beats),
     .credits_free    (credits_free),
-    .credit_returned (credit_returned)
+    .credit_counted  (credit_counted),
+    .credit_error    (credit_error)
   );
 
   opn_seq_scoreboard u_scoreboard (
@@ -184,7 +186,7 @@ module opn_sequencer
     .first_dest      (first_dest),
     .dest_beats      (dest_beats),
     .plan_dest_beats (plan_dest_beats),
-    .credit_returned (credit_returned),
+    .credit_returned (credit_counted),
     .a_start         (a_start),
     .a_length        (a_length),
     .b_start         (b_start),
diff --git a/rtl/opn_top.sv b/rtl/opn_top.sv
index 280f6fb..a8454b9 100644
--- a/rtl/opn_top.sv
+++ b/rtl/opn_top.sv
@@ -68,6 +68,7 @@ module opn_top
   logic       core_ready;
   logic [3:0] conflict_stall;
   logic       plan_mismatch;
+  logic       credit_error;
 
   opn_ring u_ring (
     .clk               (clk),
@@ -83,7 +84,8 @@ module opn_top
     .config_round_mode (config_round_mode),
     .core_ready        (core_ready),
     .conflict_stall    (conflict_stall),
-    .plan_mismatch     (plan_mismatch)
+    .plan_mismatch     (plan_mismatch),
+    .credit_error      (credit_error)
   );
 
   // ------------------------------------------------------------------------
@@ -111,6 +113,7 @@ module opn_top
     .core_ready        (core_ready),
     .conflict_stall    (conflict_stall),
     .plan_mismatch     (plan_mismatch),
+    .credit_error      (credit_error),
     .pairs_released    (pairs_released),
     .status_conflict   (status_conflict),
     .seq_valid         (seq_valid),
