--- a/tb/capuchin_mmu_tb.sv
+++ b/tb/capuchin_mmu_tb.sv
@@ -3781,6 +3781,95 @@
     walk_latency_max = 10;
   endtask
 
+  // A one-cycle core reset sampled low at the edge k that accepts an
+  // operation (one edge after an slbie's acceptance) is released at
+  // m = k+1, and the operation is acknowledged once at m+2 with its source.
+  // The same operation is then posted again and runs as usual.
+  task automatic race_short_reset();
+    mnt_record record;
+    mnt_record next;
+    bit [2:0]  op;
+    int        offset;
+    int        cases;
+
+    traffic(1'b0);
+    wait_idle();
+    cases = 0;
+    for (int trial = 0; trial < 12; trial++) begin
+      op = 3'(trial % 6);
+      offset = op == OP_SLBIE ? 1 : 0;
+      wait_edges(random_range(10, 30));
+      mnt_reset_offset    = offset;
+      mnt_reset_cycles    = 1;
+      mnt_reset_with_next = 1'b1;
+      for (int round = 0; round < 2; round++) begin
+        case (op)
+          OP_SLBMTE:     next = post_maintenance(OP_SLBMTE, slbmte_data(1, plan[1]));
+          OP_SLBIE:      next = post_maintenance(OP_SLBIE, {random64(), page_ea(plan[0], 1)});
+          OP_TLBIE_VA:   next = post_tlbie_va({8'd0, 2'd0, 66'(random64())}, 1'b0);
+          OP_TLBIE_LPID: next = post_tlbie_lpid(8'd0, 1'b1);
+          OP_TLBIA:      next = post_tlbia(1'b1);
+          default:       next = post_maintenance(op, random128());
+        endcase
+        next.src = trial / 6;
+        if (round == 0)
+          record = next;
+      end
+
+      while (!core_reset_low)
+        wait_edges(1);
+      while (core_reset_low)
+        wait_edges(1);
+      wait_maintenance(record);
+      if (core_reset_release != core_reset_first + 1)
+        fail($sformatf("short reset of op %0d: rst_n low from %0d to %0d, planned for one edge", op,
+                       core_reset_first, core_reset_release));
+      if (record.accepted != core_reset_first - offset)
+        fail($sformatf("short reset of op %0d: accepted at %0d, planned at %0d", op, record.accepted,
+                       core_reset_first - offset));
+      if (record.acked != core_reset_release + 2)
+        fail($sformatf("short reset of op %0d: acknowledged at %0d, expected %0d", op, record.acked,
+                       core_reset_release + 2));
+
+      wait_maintenance(next);
+      if (next.ack_after_reset || next.accepted <= record.acked)
+        fail($sformatf("op %0d after a short reset: accepted at %0d, the reset's acknowledge at %0d", op,
+                       next.accepted, record.acked));
+      program_slb();
+      cases++;
+    end
+
+    // One-cycle resets from the edge of an acceptance to seven edges later,
+    // under lookup traffic
+    for (int op = 0; op < 6; op++)
+      for (offset = 0; offset < 8; offset++) begin
+        traffic(1'b1, 600);
+        wait_edges(random_range(40, 120));
+        mnt_reset_offset    = offset;
+        mnt_reset_cycles    = 1;
+        mnt_reset_with_next = 1'b1;
+        case (op)
+          OP_SLBMTE:     record = post_maintenance(OP_SLBMTE, slbmte_data(1, plan[1]));
+          OP_SLBIE:      record = post_maintenance(OP_SLBIE, {random64(), page_ea(plan[0], 1)});
+          OP_TLBIE_VA:   record = post_tlbie_va({8'd0, 2'd0, 66'(random64())}, 1'b0);
+          OP_TLBIE_LPID: record = post_tlbie_lpid(8'd0, 1'b1);
+          OP_TLBIA:      record = post_tlbia(1'b1);
+          default:       record = post_maintenance(3'(op), random128());
+        endcase
+        while (!core_reset_low)
+          wait_edges(1);
+        while (core_reset_low)
+          wait_edges(1);
+        wait_maintenance(record);
+        wait_edges(random_range(0, 30));
+        program_slb();
+        cases++;
+      end
+    traffic(1'b0);
+    wait_idle();
+    $display("one-cycle core resets at an operation's acceptance: %0d cases", cases);
+  endtask
+
   task automatic test_races();
     program_slb();
     race_stages();
@@ -3793,6 +3882,7 @@
     race_walk_ids();
     race_duplicate_segment();
     race_config_refill();
+    race_short_reset();
   endtask
 
   // ------------------------------------------------------------------
