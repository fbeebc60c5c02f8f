diff -ru a/tb/capuchin_mmu_tb.sv b/tb/capuchin_mmu_tb.sv
--- a/tb/capuchin_mmu_tb.sv
+++ b/tb/capuchin_mmu_tb.sv
@@ -3604,6 +3604,183 @@
     walk_latency_max = 10;
   endtask
 
+  // A configuration write lands at edge w = G + offset, where G = R + 2 is
+  // the edge at which the refill of a walk response taken at R would be
+  // granted. Refills are not granted at w+1 and w+2, and the flush marks the
+  // queue stale at w+2, so a refill that would be granted there is never
+  // written. A response taken at w+1 or later finds its lookup stale, and the
+  // lookup walks again. An operation accepted at edge a marks the queue at
+  // a+1, and refills are not granted from a+1 until its acknowledge.
+  localparam int CONFIG_BY_WRITE        = 0;
+  localparam int CONFIG_BY_AXI_RESET    = 1;
+  localparam int CONFIG_WITH_CORE_RESET = 2;
+  localparam int CONFIG_BY_OPERATION    = 3;
+
+  int config_refill_trials;
+
+  task automatic config_refill(int kind, int bank, int offset, bit armed);
+    lookup_t      page;
+    page_key_t    key;
+    walk_record   walk;
+    lookup_record record;
+    axi_record    write;
+    mnt_record    operation;
+    segment_t     unused;
+    longint       landing;
+    longint       grant;
+    longint       response;
+    longint       reset_edge;
+    bit [11:0]    address;
+    bit [31:0]    value;
+    bit           ahead;
+    bit           held;
+    bit           written;
+    bit           injected;
+    int           port;
+    int           group;
+    string        source;
+    string        sign;
+    string        label;
+
+    address = (bank + offset) % 2 ? REG_ENABLE : REG_LPID;
+    value   = (bank + offset) % 2 ? {30'd0, reg_enable} : {24'd0, reg_lpid};
+    case (kind)
+      CONFIG_BY_WRITE:     source = address == REG_LPID ? "LPID write" : "ENABLE write";
+      CONFIG_BY_AXI_RESET: source = "AXI reset";
+      CONFIG_BY_OPERATION: source = "slbmte";
+      default:             source = address == REG_LPID ? "LPID write with core reset" : "ENABLE write with core reset";
+    endcase
+    sign = "+";
+    if (offset < 0)
+      sign = "";
+    label = $sformatf("%s at G%s%0d, bank %0d, %s", source, sign, offset, bank, armed ? "armed" : "not armed");
+    port  = (bank + offset + armed) % 2;
+    group = (bank + 2 * offset + 8) % 8;
+    clean_start(label);
+    fresh_page(bank, page, key);
+    if (armed)
+      axi_write(REG_INJECT, inject_value(group, 1'b1));
+
+    start_miss(port, page, key, walk);
+    record    = ls_inflight[port][ls_inflight[port].size() - 1];
+    walk_hold = 1'b0;
+    landing   = edge_count + 12;
+    if (landing % 2 == 0)
+      landing++;
+    grant    = landing - offset;
+    response = grant - 2;
+    release_walk(walk, response);
+
+    if (kind == CONFIG_BY_OPERATION) begin
+      unused       = plan[0];
+      unused.valid = 1'b0;
+      wait_until(landing - 1);
+      operation = post_maintenance(OP_SLBMTE, slbmte_data(20, unused));
+      wait_maintenance(operation);
+      if (operation.accepted != landing)
+        fail($sformatf("%s: operation accepted at %0d, planned at %0d", label, operation.accepted, landing));
+    end
+    else if (kind == CONFIG_BY_AXI_RESET) begin
+      // The registers take their reset values at aclk edge j+2, four clk edges after j
+      reset_edge = landing - 4;
+      wait_until(reset_edge - 1);
+      axi_reset_request = 2;
+      wait_edges(2);
+      while (axi_reset_low)
+        wait_edges(1);
+      wait_edges(8);
+      if (axi_reset_first != reset_edge)
+        fail($sformatf("%s: aresetn sampled low at %0d, planned at %0d", label, axi_reset_first, reset_edge));
+    end
+    else begin
+      write_at(address, value, landing - 2, write);
+      if (kind == CONFIG_WITH_CORE_RESET) begin
+        reset_edge = grant + 1;
+        wait_until(reset_edge - 1);
+        core_reset_request = 4;
+        wait_edges(2);
+        while (core_reset_low)
+          wait_edges(1);
+        wait_edges(4);
+        if (core_reset_first != reset_edge)
+          fail($sformatf("%s: rst_n sampled low at %0d, planned at %0d", label, core_reset_first, reset_edge));
+      end
+      wait_axi(write);
+      if (write.accepted != landing - 2)
+        fail($sformatf("%s: write handshake at %0d, planned at %0d", label, write.accepted, landing - 2));
+    end
+    expect_delivery(walk, response, label);
+
+    // Expected refill outcome
+    ahead = grant <= landing;
+    held  = grant == landing + 1 || (grant == landing + 2 && kind != CONFIG_BY_OPERATION);
+    if (kind == CONFIG_WITH_CORE_RESET) begin
+      program_slb();
+      wait_edges(MNT_GAP);
+      array.clear();
+
+      // The install at G+2 = k+1 is the last that a core reset keeps
+      injected = armed && ahead;
+      if (armed)
+        expect_inject(inject_value(group, !injected), {label, ", after the reset"});
+      written = 1'b0;
+    end
+    else begin
+      wait_idle();
+      wait_edges(12);
+      if (record.walks != (ahead || held ? 1 : 2))
+        fail($sformatf("%s: lookup of the refilled page made %0d walks, expected %0d", label, record.walks,
+                       ahead || held ? 1 : 2));
+      written  = !held;
+      injected = armed && (ahead || kind != CONFIG_BY_AXI_RESET) && written;
+      if (armed && kind != CONFIG_BY_AXI_RESET)
+        expect_inject(inject_value(group, !injected), {label, ", after the refill"});
+      if (kind == CONFIG_BY_AXI_RESET)
+        expect_inject(32'd0, {label, ", after the reset"});
+      if (written)
+        void'(array.install(key));
+    end
+
+    // Disarm after a held refill, because the lookup below would take the injection
+    if (armed && !injected)
+      axi_write(REG_INJECT, 32'd0);
+    expect_entry(1 - port, page, key, !written ? ENTRY_ABSENT : injected ? ENTRY_BAD : ENTRY_CLEAN, label);
+    config_refill_trials++;
+  endtask
+
+  task automatic race_config_refill();
+    mnt_record operation;
+
+    walk_latency_min = 3;
+    walk_latency_max = 3;
+    walk_reorder     = 1'b0;
+    walk_ready_rate  = 1000;
+    traffic(1'b0);
+    wait_idle();
+    while (walks.size() > 0 || walk_current != null)
+      wait_edges(1);
+    if (reg_lpid != 8'd0 || reg_enable != 2'b11)
+      set_config(8'd0, 2'b11);
+    operation = post_tlbia(1'b0);
+    wait_maintenance(operation);
+    wait_edges(MNT_GAP);
+    program_slb();
+    wait_edges(MNT_GAP);
+    array.clear();
+    axi_write(REG_PERR_LOG, 32'h1);
+
+    config_refill_trials = 0;
+    for (int kind = CONFIG_BY_WRITE; kind <= CONFIG_BY_OPERATION; kind++)
+      for (int bank = 0; bank < 4; bank++)
+        for (int offset = -4; offset <= 3; offset++)
+          for (int armed = 0; armed < 2; armed++)
+            config_refill(kind, bank, offset, armed);
+    clean_start("end of the configuration write cases");
+    $display("configuration writes and operations against a queued refill: %0d cases", config_refill_trials);
+    walk_latency_min = 2;
+    walk_latency_max = 10;
+  endtask
+
   task automatic test_races();
     program_slb();
     race_stages();
@@ -3615,6 +3792,7 @@
     race_reset_acknowledge();
     race_walk_ids();
     race_duplicate_segment();
+    race_config_refill();
   endtask
 
   // ------------------------------------------------------------------
