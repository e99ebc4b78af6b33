diff --git a/constraints/opn_top.func.sdc b/constraints/opn_top.func.sdc
index 6a1f2ff..6f1cc56 100644
--- a/constraints/opn_top.func.sdc
+++ b/constraints/opn_top.func.sdc
@@ -166,8 +166,16 @@ set_max_delay 893 -ignore_clock_latency -from $transfer_words -to $core_copies
 set_false_path -hold -from $transfer_words -to $core_copies
 
 # Counter snapshot held in the core, captured by the ring
-set snapshot_words [get_cells {u_ring.u_snapshot.hold_counts* u_ring.u_snapshot.hold_mismatch*}]
-set ring_captures  [get_cells {u_ring.u_snapshot.conflicts* u_ring.u_snapshot.mismatch*}]
+set snapshot_words [get_cells {
+  u_ring.u_snapshot.hold_counts*
+  u_ring.u_snapshot.hold_mismatch*
+  u_ring.u_snapshot.hold_credit_error*
+}]
+set ring_captures  [get_cells {
+  u_ring.u_snapshot.conflicts*
+  u_ring.u_snapshot.mismatch*
+  u_ring.u_snapshot.credit_error*
+}]
 # Bound from the hold register to the ring capture
 set_max_delay 893 -ignore_clock_latency -from $snapshot_words -to $ring_captures
 # No hold relation between the asynchronous clocks
diff --git a/constraints/opn_top.shift.sdc b/constraints/opn_top.shift.sdc
index d023987..9bd2961 100644
--- a/constraints/opn_top.shift.sdc
+++ b/constraints/opn_top.shift.sdc
@@ -165,8 +165,16 @@ set_max_delay 10000 -ignore_clock_latency -from $transfer_words -to $core_copies
 set_false_path -hold -from $transfer_words -to $core_copies
 
 # Counter snapshot held in the core, captured by the ring
-set snapshot_words [get_cells {u_ring.u_snapshot.hold_counts* u_ring.u_snapshot.hold_mismatch*}]
-set ring_captures  [get_cells {u_ring.u_snapshot.conflicts* u_ring.u_snapshot.mismatch*}]
+set snapshot_words [get_cells {
+  u_ring.u_snapshot.hold_counts*
+  u_ring.u_snapshot.hold_mismatch*
+  u_ring.u_snapshot.hold_credit_error*
+}]
+set ring_captures  [get_cells {
+  u_ring.u_snapshot.conflicts*
+  u_ring.u_snapshot.mismatch*
+  u_ring.u_snapshot.credit_error*
+}]
 # Bound from the hold register to the ring capture
 set_max_delay 10000 -ignore_clock_latency -from $snapshot_words -to $ring_captures
 # No hold relation between the asynchronous clocks
