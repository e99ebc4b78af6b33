diff --git a/tb/opn_tb.sv b/tb/opn_tb.sv
index 8fdb163..bcb6d7c 100644
--- a/tb/opn_tb.sv
+++ b/tb/opn_tb.sv
@@ -27,6 +27,7 @@ module opn_tb;
   localparam int STATUS_MAP_REFUSED   = 4;
   localparam int STATUS_PLAN_MISMATCH = 5;
   localparam int STATUS_SNAP_FAILED   = 6;
+  localparam int STATUS_CREDIT_ERROR  = 7;
 
   // ------------------------------------------------------------------------
   // Design under test
@@ -241,10 +242,24 @@ module opn_tb;
   // ------------------------------------------------------------------------
   // Ring helpers
   // ------------------------------------------------------------------------
+  // CREDIT_ERROR as the ring holds it. While a snapshot is in flight the
+  // reads are kept for its own check.
+  int         credit_bit    = 0;
+  bit         snapshot_open = 1'b0;
+  logic [7:0] snapshot_reads [$];
+
+  function automatic void check_credit_bit(input logic [7:0] status);
+    if (status[STATUS_CREDIT_ERROR] !== 1'(credit_bit)) begin
+      fail($sformatf("STATUS %h, CREDIT_ERROR expected %0d", status, credit_bit));
+    end
+  endfunction
+
   task automatic read_status(output logic [7:0] status, input int not_ready = 0);
     u_ring.read_register(RING_STATUS, status, not_ready);
-    if (status[7] !== 1'b0) begin
-      fail($sformatf("STATUS bit 7 reads %b", status[7]));
+    if (snapshot_open) begin
+      snapshot_reads.push_back(status);
+    end else begin
+      check_credit_bit(status);
     end
     if (status[STATUS_MAP_REFUSED] !== u_ring.map_refused) begin
       fail($sformatf("STATUS %h, MAP_REFUSED expected %b", status, u_ring.map_refused));
@@ -295,7 +310,8 @@ module opn_tb;
     snapshots++;
     done_seen = 1'b0;
     foreach (values[index]) begin
-      if (values[index][7] !== 1'b0 || values[index][STATUS_MAP_REFUSED] !== u_ring.map_refused) begin
+      snapshot_reads.push_back(values[index]);
+      if (values[index][STATUS_MAP_REFUSED] !== u_ring.map_refused) begin
         fail($sformatf("STATUS %h in a snapshot", values[index]));
       end
       if (values[index][STATUS_SNAP_BUSY] && values[index][STATUS_SNAP_DONE]) begin
@@ -308,6 +324,72 @@ module opn_tb;
     end
   endtask
 
+  // The core copies its bits after the request's data byte has entered the
+  // ring and before SNAP_DONE is read. CREDIT_ERROR may change once in the
+  // snapshot, from the old value to the copied one, and every read with
+  // SNAP_DONE shows the copied one.
+  int snapshot_landed    = -1;
+  int early_credit_reads = 0;
+
+  task automatic snapshot_status(output logic [7:0] status);
+    int         id;
+    int         expected;
+    int         old_bit;
+    logic       new_bit;
+    bit         changed;
+    logic [7:0] response;
+    logic [7:0] value;
+    bit         lost;
+
+    old_bit = credit_bit;
+    snapshot_open   = 1'b1;
+    snapshot_landed = -1;
+    snapshot_reads.delete();
+    id = u_ring.send_frame({4'b1100, RING_SNAPSHOT}, 8'(u_core.random64()));
+    while (u_ring.data_cycle(id) < 0) begin
+      u_core.wait_cycles(1);
+    end
+    snapshot_landed = u_core.cycle - 1;
+    u_ring.wait_answer(id, response, value, lost);
+    if (lost || response !== {4'b1110, RING_SNAPSHOT}) begin
+      fail($sformatf("SNAPSHOT write answered %h (lost %b)", response, lost));
+    end
+    watch_snapshot();
+    wait_status(8'(1 << STATUS_SNAP_BUSY) | 8'(1 << STATUS_SNAP_DONE), 8'(1 << STATUS_SNAP_DONE), status);
+    snapshot_open = 1'b0;
+
+    expected = u_core.credit_error_between(snapshot_landed, u_core.cycle);
+    new_bit  = status[STATUS_CREDIT_ERROR];
+    if ($isunknown(new_bit) || (expected >= 0 && new_bit !== 1'(expected))) begin
+      fail($sformatf("snapshot copied between cycles %0d and %0d: CREDIT_ERROR %b, expected %0d (%s)",
+                     snapshot_landed, u_core.cycle, new_bit, expected,
+                     u_core.error_may == u_core.NEVER ? "no error set since the core reset"
+                                                     : $sformatf("error set from cycle %0d", u_core.error_may)));
+    end
+    changed = 1'b0;
+    foreach (snapshot_reads[index]) begin
+      value = snapshot_reads[index];
+      if (value[STATUS_CREDIT_ERROR] !== 1'(old_bit)) begin
+        changed = 1'b1;
+        if (value[STATUS_SNAP_BUSY]) begin
+          early_credit_reads++;
+          if (early_credit_reads == 1) begin
+            $display("first STATUS read with SNAP_BUSY and the new bit 7, snapshot requested in cycle %0d:",
+                     snapshot_landed);
+            foreach (snapshot_reads[shown]) begin
+              $display("  STATUS %h", snapshot_reads[shown]);
+            end
+          end
+        end
+      end
+      if ((changed || value[STATUS_SNAP_DONE]) && value[STATUS_CREDIT_ERROR] !== new_bit) begin
+        fail($sformatf("STATUS %h in a snapshot, CREDIT_ERROR changed from %0d to %b more than once",
+                       value, old_bit, new_bit));
+      end
+    end
+    credit_bit = int'(new_bit);
+  endtask
+
   // Counter snapshot; the counters must lie between the two bounds
   task automatic snapshot(input int lower, input bit traffic);
     logic [7:0] status;
@@ -315,9 +397,7 @@ module opn_tb;
     logic [7:0] first;
     int         upper;
 
-    u_ring.write_register(RING_SNAPSHOT, 8'(u_core.random64()));
-    watch_snapshot();
-    wait_status(8'(1 << STATUS_SNAP_BUSY) | 8'(1 << STATUS_SNAP_DONE), 8'(1 << STATUS_SNAP_DONE), status);
+    snapshot_status(status);
     upper = traffic ? u_core.conflict_accepted : lower;
     if (status[STATUS_SNAP_FAILED] !== 1'b0 || status[STATUS_PLAN_MISMATCH] !== 1'b0) begin
       fail($sformatf("STATUS after a snapshot %h: SNAP_FAILED or PLAN_MISMATCH set", status));
@@ -1274,6 +1354,388 @@ module opn_tb;
     u_core.wait_idle(2000);
   endtask
 
+  // ------------------------------------------------------------------------
+  // FMA credit guard
+  // ------------------------------------------------------------------------
+  localparam int HELD_BACK   = 2 * FMA_CREDITS;
+  localparam int PROBE_WAIT  = 3 * FMA_CREDITS + 60;
+  localparam int SWEEP_FIRST = 4;
+  localparam int SWEEP_LAST  = 24;
+  localparam int SWEEP_STEP  = 2;
+
+  // Snapshot whose CREDIT_ERROR must read as given
+  task automatic credit_snapshot(input int expected, input string label);
+    logic [7:0] status;
+
+    snapshot_status(status);
+    if (status[STATUS_SNAP_FAILED] !== 1'b0 || status[STATUS_PLAN_MISMATCH] !== 1'b0) begin
+      fail($sformatf("%s: STATUS after a snapshot %h, SNAP_FAILED or PLAN_MISMATCH set", label, status));
+    end
+    if (credit_bit != expected) begin
+      fail($sformatf("%s: CREDIT_ERROR %0d after the snapshot, expected %0d", label, credit_bit, expected));
+    end
+    $display("cycle %0d, %s: STATUS bit 7 %0d", u_core.cycle, label, credit_bit);
+  endtask
+
+  // Core reset with the port paused; the STATUS reads that wait for the
+  // configuration must still show the ring's copy of CREDIT_ERROR
+  task automatic quiet_core_reset(input int length);
+    u_core.paused = 1'b1;
+    u_core.core_reset(length);
+    u_core.paused = 1'b0;
+    wait_core_ready();
+  endtask
+
+  task automatic wait_core_ready();
+    logic [7:0] status;
+
+    wait_status(8'(1 << STATUS_CORE_READY) | 8'(1 << STATUS_CONFIG_BUSY), 8'(1 << STATUS_CORE_READY), status);
+  endtask
+
+  // With every credit held back, operations of one beat are accepted until
+  // the count is used up, so their number is the count
+  task automatic credit_probe(input string label);
+    int accepted_before;
+    int taken;
+
+    u_core.wait_idle(1000);
+    u_core.credit_withhold = HELD_BACK;
+    accepted_before = u_core.accepted;
+    for (int index = 0; index <= FMA_CREDITS; index++) begin
+      u_core.push_op(make_op(FUNC_PASS, 0, 0, 1'b0, 0, 0, 16 + index % 16, 0, index % 16, 1'b0));
+    end
+    u_core.wait_cycles(PROBE_WAIT);
+    taken = u_core.accepted - accepted_before;
+    if (taken != FMA_CREDITS) begin
+      fail($sformatf("%s: %0d one-beat operations accepted on held-back credits, expected %0d",
+                     label, taken, FMA_CREDITS));
+    end
+    $display("%s: credit count %0d", label, taken);
+    u_core.credit_withhold = 0;
+    u_core.wait_idle(800);
+  endtask
+
+  // Back-to-back widening groups keep the south port busy from the third
+  // group to the third last (specification 5.3)
+  task automatic full_rate(input int operations, input string label);
+    int first_id;
+    int first_busy;
+    int last_busy;
+    int idle_cycles;
+
+    u_core.wait_idle(1000);
+    first_id = u_core.next_id;
+    for (int index = 0; index < operations; index++) begin
+      u_core.push_op(widen_group_op(index));
+    end
+    u_core.wait_idle(operations * 12);
+    first_busy  = u_core.first_dest_by_id[first_id + 2];
+    last_busy   = u_core.last_dest_by_id[first_id + operations - 3];
+    idle_cycles = 0;
+    for (int cycle = first_busy; cycle <= last_busy; cycle++) begin
+      if (!u_core.busy_at(cycle)) begin
+        idle_cycles++;
+      end
+    end
+    if (last_busy <= first_busy || idle_cycles != 0) begin
+      fail($sformatf("%s: south port idle in %0d cycles of %0d to %0d", label, idle_cycles, first_busy, last_busy));
+    end
+    $display("%s: south port busy from cycle %0d to %0d, %0d idle", label, first_busy, last_busy, idle_cycles);
+  endtask
+
+  // A due credit is the head of the held-back ones
+  function automatic void send_credit(input bit due);
+    if (due) begin
+      u_core.credit_withhold = u_core.fma_queue.size() - 1;
+    end else begin
+      u_core.inject_extra(1);
+    end
+  endfunction
+
+  // The operation is offered at the idle port, checked in the cycle after
+  // its first offer and accepted in the next. The credit goes out the given
+  // number of cycles after the first offer, so 0 is judged in the check
+  // cycle.
+  task automatic offer_with_credit(input logic [95:0] word, input int shift, input bit due, input string label);
+    int first_offer;
+    int accepted_before;
+
+    u_core.wait_cycles(1);
+    accepted_before = u_core.accepted;
+    if (shift < 0) begin
+      send_credit(due);
+      u_core.wait_cycles(-shift);
+    end
+    first_offer = u_core.cycle + 1;
+    u_core.push_op(word);
+    if (shift >= 0) begin
+      u_core.wait_cycles(shift);
+      send_credit(due);
+    end
+    while (u_core.accepted == accepted_before && u_core.cycle - first_offer < 100) begin
+      u_core.wait_cycles(1);
+    end
+    if (u_core.accepted == accepted_before || u_core.last_accept_cycle != first_offer + 2) begin
+      fail($sformatf("%s: operation first offered in cycle %0d accepted in %0d, expected %0d",
+                     label, first_offer, u_core.last_accept_cycle, first_offer + 2));
+    end
+  endtask
+
+  // One-beat operations whose credits stay held back
+  task automatic hold_singles(input int count);
+    u_core.credit_withhold = HELD_BACK;
+    for (int index = 0; index < count; index++) begin
+      u_core.push_op(make_op(FUNC_PASS, 0, 0, 1'b0, 0, 0, 24 + index % 8, 0, 8 + index % 8, 1'b0));
+    end
+    u_core.wait_idle(3 * count + 100);
+  endtask
+
+  task automatic release_credits();
+    u_core.credit_withhold = 0;
+    u_core.wait_idle(1000);
+  endtask
+
+  // Eight beats that read v0 to v7 and write v16 to v23
+  function automatic logic [95:0] eight_beats();
+    return make_op(FUNC_PASS, 0, 0, 1'b0, 0, 3, 16, 0, 0, 1'b0);
+  endfunction
+
+  // Credits judged in the check cycle of an acceptance
+  task automatic guard_check_cycle();
+    string label;
+
+    // a due credit completes the operation's beats
+    hold_singles(FMA_CREDITS - 7);
+    offer_with_credit(eight_beats(), 0, 1'b1, "due credit at count 7");
+    release_credits();
+    hold_singles(1);
+    offer_with_credit(eight_beats(), 0, 1'b1, "due credit at count 26");
+    release_credits();
+    credit_snapshot(0, "due credits in the check cycle");
+
+    // an extra credit at count 26 is counted, and the last due one dropped
+    hold_singles(1);
+    offer_with_credit(eight_beats(), 0, 1'b0, "extra credit at count 26");
+    u_core.wait_idle(200);
+    credit_snapshot(0, "extra credit at count 26, due credits held");
+    release_credits();
+    credit_snapshot(1, "extra credit at count 26, due credits back");
+    credit_probe("extra credit at count 26");
+    credit_snapshot(1, "later snapshot");
+
+    // At count 27 the credit is dropped up to the check cycle. Judged in
+    // the two cycles after it, the credit meets a count that the
+    // specification does not give, so either outcome is taken there.
+    for (int shift = -1; shift <= 2; shift++) begin
+      quiet_core_reset(3);
+      label = $sformatf("extra credit at count 27, %0d cycles after the first offer", shift);
+      u_core.credit_withhold = HELD_BACK;
+      offer_with_credit(eight_beats(), shift, 1'b0, label);
+      u_core.wait_idle(200);
+      if (shift <= 0) begin
+        credit_snapshot(1, {label, ", due credits held"});
+      end else begin
+        snapshot(u_core.conflict_done, 1'b0);
+        $display("%s, due credits held: STATUS bit 7 %0d (either allowed)", label, credit_bit);
+      end
+      release_credits();
+      credit_snapshot(1, {label, ", due credits back"});
+      credit_probe(label);
+    end
+  endtask
+
+  // Extra credits at the full count: alone, then repeated
+  task automatic guard_full_count();
+    logic [7:0] status;
+
+    u_core.wait_idle(200);
+    u_core.inject_extra(1);
+    u_core.wait_cycles(4);
+    credit_probe("one extra credit at the full count");
+    credit_snapshot(1, "one extra credit at the full count");
+
+    // the dropped credit released no pending write
+    hazard_pair(make_op(FUNC_WIDEN_FP16, 0, 0, 1'b0, 0, 3, 8, 0, 24, 1'b1),
+                make_op(FUNC_NARROW_FP16, 0, 0, 1'b0, 0, 2, 20, 0, 8, 1'b1));
+    hazard_pair(make_op(FUNC_PASS, 0, 0, 1'b0, 0, 3, 16, 0, 0, 1'b0),
+                make_op(FUNC_PASS, 0, 0, 1'b0, 0, 3, 24, 0, 16, 1'b0));
+    credit_snapshot(1, "sticky through a later snapshot");
+
+    // a ring reset clears the ring's copy until the next snapshot
+    u_ring.ring_reset(4);
+    credit_bit = 0;
+    wait_core_ready();
+    u_ring.wait_ring_cycles(20);
+    read_status(status);
+    credit_snapshot(1, "first snapshot after a ring reset");
+
+    u_core.inject_extra(6);
+    u_core.wait_cycles(10);
+    for (int index = 0; index < 4; index++) begin
+      u_core.inject_extra(1);
+      u_core.wait_cycles(2);
+    end
+    credit_probe("repeated extra credits at the full count");
+    full_rate(30, "full rate after repeated extra credits");
+  endtask
+
+  // An extra credit while credits are reserved is counted and releases the
+  // oldest pending write, and the last due credit is dropped
+  task automatic guard_reserved();
+    int accepted_before;
+    int start;
+
+    quiet_core_reset(3);
+    credit_snapshot(0, "first snapshot after a core reset");
+    u_core.credit_withhold = HELD_BACK;
+    u_core.push_op(make_op(FUNC_PASS, 0, 0, 1'b0, 0, 1, 16, 0, 0, 1'b0));
+    u_core.wait_idle(200);
+    u_core.inject_extra(1);
+    u_core.wait_cycles(2);
+
+    // v16 is released, v17 stays pending
+    accepted_before = u_core.accepted;
+    start  = u_core.cycle;
+    u_core.push_op(make_op(FUNC_PASS, 0, 0, 1'b0, 0, 0, 20, 0, 16, 1'b0));
+    while (u_core.accepted == accepted_before && u_core.cycle - start < 60) begin
+      u_core.wait_cycles(1);
+    end
+    if (u_core.accepted == accepted_before) begin
+      fail("no reader of the oldest pending register accepted after an extra credit");
+    end
+    u_core.push_op(make_op(FUNC_PASS, 0, 0, 1'b0, 0, 0, 21, 0, 17, 1'b0));
+    u_core.wait_cycles(60);
+    if (u_core.accepted != accepted_before + 1) begin
+      fail("reader of the second pending register accepted while its credit was held");
+    end
+    credit_snapshot(0, "extra credit while credits are reserved, due credits held");
+    release_credits();
+    credit_snapshot(1, "extra credit while credits are reserved, due credits back");
+    credit_probe("extra credit while credits are reserved");
+
+    // traffic with extra credits at random times
+    quiet_core_reset(3);
+    u_core.credit_delay_min  = 1;
+    u_core.credit_delay_max  = 8;
+    u_core.write_delay_early = 1'b1;
+    stop_traffic = 1'b0;
+    fork
+      background_traffic();
+      begin
+        for (int round = 0; round < 6; round++) begin
+          u_core.wait_cycles(40 + u_core.random_below(40));
+          while (u_core.credit_count > FMA_CREDITS - 4) begin
+            u_core.wait_cycles(1);
+          end
+          u_core.inject_extra(1);
+          if (round == 2) begin
+            snapshot(u_core.conflict_done, 1'b1);
+          end
+        end
+        u_core.wait_cycles(60);
+        stop_traffic = 1'b1;
+      end
+    join
+    u_core.credit_delay_min  = 2;
+    u_core.credit_delay_max  = 2;
+    u_core.write_delay_early = 1'b0;
+    credit_snapshot(1, "extra credits in traffic");
+    credit_probe("extra credits in traffic");
+  endtask
+
+  // Credits in a core reset are ignored. The core leaves reset two cycles
+  // after the port, through the synchronizer, so a credit counts from the
+  // third cycle after the reset port rises.
+  task automatic guard_core_reset();
+    int offsets [5];
+
+    offsets = '{0, 1, 2, 6, 11};
+    u_core.paused = 1'b1;
+    fork
+      u_core.core_reset(12);
+      begin
+        u_core.inject_extra(1);
+        for (int index = 1; index < 5; index++) begin
+          u_core.wait_cycles(offsets[index] - offsets[index - 1]);
+          u_core.inject_extra(1);
+        end
+      end
+    join
+    u_core.paused = 1'b0;
+    wait_core_ready();
+    credit_snapshot(0, "extra credits in a core reset");
+    credit_probe("extra credits in a core reset");
+
+    for (int delay = 0; delay < 4; delay++) begin
+      u_core.paused = 1'b1;
+      fork
+        u_core.core_reset(1 << 20);
+        begin
+          u_core.wait_cycles(8);
+          u_core.release_reset();
+          u_core.wait_cycles(delay);
+          u_core.inject_extra(1);
+        end
+      join
+      u_core.paused = 1'b0;
+      wait_core_ready();
+      credit_snapshot(delay >= 2 ? 1 : 0, $sformatf("extra credit %0d cycles after the reset port rose", delay));
+      credit_probe($sformatf("extra credit %0d cycles after the reset port rose", delay));
+    end
+  endtask
+
+  // An error set while a snapshot is in flight is in this snapshot or in
+  // the next one
+  task automatic guard_snapshot_in_flight();
+    logic [7:0] status;
+    int         outcomes [2];
+    int         injected;
+
+    outcomes = '{0, 0};
+    for (int offset = SWEEP_FIRST; offset <= SWEEP_LAST; offset += SWEEP_STEP) begin
+      quiet_core_reset(3);
+      snapshot_landed = -1;
+      fork
+        snapshot_status(status);
+        begin
+          while (snapshot_landed < 0) begin
+            u_core.wait_cycles(1);
+          end
+          u_core.wait_cycles(offset);
+          u_core.inject_extra(1);
+          injected = u_core.cycle + 1 - snapshot_landed;
+        end
+      join
+      outcomes[credit_bit]++;
+      $display("extra credit %0d cycles after the SNAPSHOT write entered the ring: STATUS bit 7 %0d",
+               injected, credit_bit);
+      if (credit_bit == 0) begin
+        credit_snapshot(1, "next snapshot");
+      end
+    end
+    if (outcomes[0] == 0 || outcomes[1] == 0) begin
+      fail($sformatf("snapshots in flight never crossed the copy: %0d with the error, %0d without",
+                     outcomes[1], outcomes[0]));
+    end
+  endtask
+
+  task automatic run_credit_guard();
+    u_core.credit_delay_min = 2;
+    u_core.credit_delay_max = 2;
+    credit_snapshot(0, "start");
+    guard_check_cycle();
+    quiet_core_reset(3);
+    credit_snapshot(0, "first snapshot after a core reset");
+    guard_full_count();
+    guard_reserved();
+    guard_core_reset();
+    guard_snapshot_in_flight();
+    full_rate(30, "full rate at the end");
+    $display("extra credits: %0d driven, %0d dropped, %0d counted, %0d either",
+             u_core.extras_driven, u_core.extras_dropped, u_core.extras_counted, u_core.extras_either);
+    $display("STATUS reads that showed the new bit 7 beside SNAP_BUSY: %0d", early_credit_reads);
+  endtask
+
   // ------------------------------------------------------------------------
   // Run selection
   // ------------------------------------------------------------------------
@@ -1301,6 +1763,7 @@ module opn_tb;
       "core_reset": run_core_reset();
       "ring_reset": run_ring_reset();
       "op_port":    run_op_port();
+      "credit_guard": run_credit_guard();
       default:      fail($sformatf("unknown test %s", test));
     endcase
     u_core.wait_idle(1000);
diff --git a/tb/opn_tb_core.sv b/tb/opn_tb_core.sv
index 8d5411c..29d2791 100644
--- a/tb/opn_tb_core.sv
+++ b/tb/opn_tb_core.sv
@@ -122,11 +122,14 @@ module opn_tb_core (
     int due;
   } fma_beat_t;
 
+  // credit: the cycle of the beat's own credit; released: the cycle of the
+  // credit that the sequencer's scoreboard pops for this entry
   typedef struct packed {
     int id;
     int register_index;
     int credit;
     int write;
+    int released;
   } pending_t;
 
   fma_beat_t fma_queue [$];
@@ -134,6 +137,27 @@ module opn_tb_core (
   int        reserved_total = 0;
   int        returned_total = 0;
 
+  // ------------------------------------------------------------------------
+  // Extra credits and the credit count of specification 5.4
+  // ------------------------------------------------------------------------
+  localparam int CREDIT_NONE  = 0;
+  localparam int CREDIT_DUE   = 1;
+  localparam int CREDIT_EXTRA = 2;
+  localparam int NEVER        = 1 << 30;
+
+  int  extra_requests    = 0;
+  int  extras_driven     = 0;
+  int  extras_dropped    = 0;
+  int  extras_counted    = 0;
+  int  extras_either     = 0;
+  int  credit_kind [HISTORY];
+  bit  port_reset [HISTORY];
+  int  check_beats [HISTORY];
+  int  credit_count      = FMA_CREDITS;
+  int  credits_free      = FMA_CREDITS;
+  int  error_may         = NEVER;
+  int  error_must        = NEVER;
+
   // operation port
   logic [95:0] op_queue [$];
   int          op_gap_queue [$];
@@ -477,10 +501,10 @@ module opn_tb_core (
     end
     last_source = first + last_source_offset(op);
 
-    // credits
+    // credits, unless an extra credit has lifted the count above those free
     count = int'(op.registers);
     reserved_total += count;
-    if (reserved_total - returned_before > FMA_CREDITS) begin
+    if (credit_count == credits_free && reserved_total - returned_before > FMA_CREDITS) begin
       fail($sformatf("operation %0d accepted with %0d beats outstanding, above %0d credits",
                      id, reserved_total - returned_before, FMA_CREDITS));
     end
@@ -514,6 +538,7 @@ module opn_tb_core (
       entry.register_index = register_index;
       entry.credit         = -1;
       entry.write          = -1;
+      entry.released       = -1;
       pending.push_back(entry);
     end
   endfunction
@@ -524,12 +549,12 @@ module opn_tb_core (
   function automatic logic [511:0] read_register(input int id, input int register_index, input int first_beat);
     foreach (pending[index]) begin
       if (pending[index].id < id && pending[index].register_index == register_index) begin
-        if (pending[index].credit < 0) begin
+        if (pending[index].released < 0) begin
           fail($sformatf("operation %0d reads v%0d while the FMA write of operation %0d has no credit yet",
                          id, register_index, pending[index].id));
-        end else if (cycle < pending[index].credit + FMA_WRITE_DELAY + 1) begin
+        end else if (cycle < pending[index].released + FMA_WRITE_DELAY + 1) begin
           fail($sformatf("operation %0d reads v%0d in cycle %0d, before the pending write of operation %0d ends at %0d",
-                         id, register_index, cycle, pending[index].id, pending[index].credit + FMA_WRITE_DELAY + 1));
+                         id, register_index, cycle, pending[index].id, pending[index].released + FMA_WRITE_DELAY + 1));
         end
       end
     end
@@ -618,12 +643,23 @@ module opn_tb_core (
       src_b_data = idle_data_random ? random512() : '0;
     end
 
-    // credit return, in order and at most one a cycle
+    // credit return, in order and at most one a cycle; an extra credit
+    // takes the cycle and the due one waits
     fma_credit = 1'b0;
-    if (fma_queue.size() > credit_withhold && fma_queue[0].due <= cycle) begin
+    credit_kind[cycle % HISTORY] = CREDIT_NONE;
+    if (extra_requests > 0) begin
+      extra_requests--;
+      fma_credit = 1'b1;
+      credit_kind[cycle % HISTORY] = CREDIT_EXTRA;
+      extras_driven++;
+      if (trace) begin
+        $display("TRACE cycle %0d: extra credit", cycle);
+      end
+    end else if (fma_queue.size() > credit_withhold && fma_queue[0].due <= cycle) begin
       fma_beat_t head;
       head = fma_queue.pop_front();
       fma_credit = 1'b1;
+      credit_kind[cycle % HISTORY] = CREDIT_DUE;
       returned_total++;
       foreach (pending[index]) begin
         if (pending[index].id == head.id && pending[index].register_index == head.register_index
@@ -655,6 +691,9 @@ module opn_tb_core (
     fma_queue.delete();
     foreach (pending[index]) begin
       if (pending[index].credit >= 0) begin
+        if (pending[index].released < 0) begin
+          pending[index].released = pending[index].credit;
+        end
         kept.push_back(pending[index]);
       end
     end
@@ -668,6 +707,110 @@ module opn_tb_core (
     conflict_accepted = 0;
   endfunction
 
+  // ------------------------------------------------------------------------
+  // Credit count
+  // ------------------------------------------------------------------------
+  // Extra credits go out one a cycle, the first in the cycle that starts at
+  // this clock edge
+  function automatic void inject_extra(input int count = 1);
+    extra_requests += count;
+  endfunction
+
+  // The core sees the reset port through a two-stage synchronizer
+  function automatic bit core_in_reset(input int at_cycle);
+    return at_cycle < 3 || port_reset[(at_cycle - 2) % HISTORY];
+  endfunction
+
+  function automatic void release_oldest(input int credit_cycle);
+    foreach (pending[index]) begin
+      if (pending[index].released < 0) begin
+        pending[index].released = credit_cycle;
+        return;
+      end
+    end
+  endfunction
+
+  function automatic void error_from(input int visible, input bit certain);
+    if (visible < error_may) begin
+      error_may = visible;
+    end
+    if (certain && visible < error_must) begin
+      error_must = visible;
+    end
+  endfunction
+
+  // Check cycle: the credit of the cycle before is judged against the
+  // count, then the operation accepted in the next cycle reserves its beats.
+  // The count after an acceptance is not defined for the two cycles that
+  // follow its check, so a credit judged there at a count that was full
+  // before the acceptance may be dropped at once or counted.
+  function automatic void credit_check(input bit accepting, input int beats);
+    int check;
+    int kind;
+    int held_back;
+
+    check = cycle - 1;
+    check_beats[check % HISTORY] = 0;
+    if (core_in_reset(check)) begin
+      credit_count = FMA_CREDITS;
+      credits_free = FMA_CREDITS;
+      error_may    = NEVER;
+      error_must   = NEVER;
+      return;
+    end
+
+    kind = credit_kind[(check - 1) % HISTORY];
+    if (kind != CREDIT_NONE && !core_in_reset(check - 1)) begin
+      if (kind == CREDIT_DUE) begin
+        credits_free++;
+      end
+      held_back = check_beats[(check - 1) % HISTORY] + check_beats[(check - 2) % HISTORY];
+      if (credit_count == FMA_CREDITS) begin
+        error_from(check + 1, 1'b1);
+        if (kind == CREDIT_EXTRA) begin
+          extras_dropped++;
+        end
+      end else begin
+        if (credit_count + held_back >= FMA_CREDITS) begin
+          error_from(check + 1, 1'b0);
+          if (kind == CREDIT_EXTRA) begin
+            extras_either++;
+          end
+        end else if (kind == CREDIT_EXTRA) begin
+          extras_counted++;
+        end
+        credit_count++;
+        release_oldest(check - 1);
+      end
+      if (trace) begin
+        $display("TRACE cycle %0d: credit of cycle %0d (%s) judged, count %0d, %0d really free",
+                 cycle, check - 1, kind == CREDIT_DUE ? "due" : "extra", credit_count, credits_free);
+      end
+    end
+
+    if (accepting) begin
+      if (beats > credit_count) begin
+        fail($sformatf("operation of %0d beats accepted at a credit count of %0d (%0d really free)",
+                       beats, credit_count, credits_free));
+      end
+      credit_count -= beats;
+      credits_free -= beats;
+      check_beats[check % HISTORY] = beats;
+    end
+  endfunction
+
+  // STATUS bit 7 of a snapshot that the core copied between the two cycles:
+  // 1, 0, or -1 where either is allowed
+  function automatic int credit_error_between(input int first, input int last);
+    if (error_must <= first) begin
+      return 1;
+    end
+    if (error_may > last) begin
+      return 0;
+    end
+    return -1;
+  endfunction
+
   // ------------------------------------------------------------------------
   // Destination beat check
   // ------------------------------------------------------------------------
@@ -953,13 +1096,16 @@ module opn_tb_core (
       accept_op(op_data, returned_before);
       offering = 1'b0;
     end
+    port_reset[cycle % HISTORY] = !rst_n;
+    credit_check(reset_acted && op_valid && op_ready === 1'b1, int'(decode(op_data).registers));
 
     // FMA writes, seen by the register file from the next cycle
     foreach (pending[index]) begin
       if (pending[index].write == cycle) begin
         registers[pending[index].register_index] = new_register_value();
       end
-      if (pending[index].credit < 0 || cycle <= pending[index].credit + FMA_WRITE_DELAY + 1) begin
+      if (pending[index].credit < 0 || pending[index].released < 0 || cycle <= pending[index].write
+          || cycle <= pending[index].released + FMA_WRITE_DELAY + 1) begin
         kept.push_back(pending[index]);
       end
     end
