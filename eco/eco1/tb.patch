diff --git a/tb/capuchin_mmu_tb.sv b/tb/capuchin_mmu_tb.sv
index f54487c..8e72906 100644
--- a/tb/capuchin_mmu_tb.sv
+++ b/tb/capuchin_mmu_tb.sv
@@ -26,6 +26,8 @@ module capuchin_mmu_tb;
   localparam int LIVELOCK_BOUND    = 400;
   localparam int ERAT_MIN_ENTRIES  = 16;
   localparam int ERAT_ENTRIES      = 28;
+  localparam int REFILL_SLACK      = 32;
+  localparam longint NEVER         = 64'sh7FFF_FFFF_FFFF_FFFF;
 
   // ------------------------------------------------------------------
   // Clocks and resets
@@ -526,6 +528,38 @@ module capuchin_mmu_tb;
     end
   endfunction
 
+  // ------------------------------------------------------------------
+  // Injection model
+  // ------------------------------------------------------------------
+
+  // ARM clears only when a refill that took the injection is written. That
+  // refill is granted after the arming and two edges or more after a walk
+  // response, and a refill queued before the arming can wait in the queue
+  // while an operation runs.
+  bit         reg_arm;
+  longint     inject_effect;
+  longint     inject_clear_from;
+  longint     read_clear_from;
+  longint     refill_busy_until;
+  int         inject_index;
+
+  // First aclk edge after the write of a refill granted at edge grant
+  function automatic longint clear_edge(longint grant);
+    longint clear;
+    clear = grant + 3;
+    if (clear % 2 == 0)
+      clear++;
+    return clear;
+  endfunction
+
+  function automatic longint earlier(longint first, longint second);
+    return first < second ? first : second;
+  endfunction
+
+  function automatic longint later(longint first, longint second);
+    return first > second ? first : second;
+  endfunction
+
   // ------------------------------------------------------------------
   // Walker agent
   // ------------------------------------------------------------------
@@ -723,6 +757,12 @@ module capuchin_mmu_tb;
           walks.delete(index);
           break;
         end
+      if (!walk_current.fault) begin
+        if (refill_busy_until < at_edge + REFILL_SLACK)
+          refill_busy_until = at_edge + REFILL_SLACK;
+        if (reg_arm && inject_effect >= 0)
+          inject_clear_from = earlier(inject_clear_from, clear_edge(later(at_edge + 2, inject_effect + 1)));
+      end
       if (walk_current.bad_parity && !walk_current.fault) begin
         parity_token token;
         token           = new();
@@ -909,7 +949,6 @@ module capuchin_mmu_tb;
   int        axi_ready_rate;
   bit [7:0]  reg_lpid;
   bit [1:0]  reg_enable;
-  bit        reg_arm;
   bit [2:0]  reg_group;
   int        axi_config_writes;
   longint    inject_written;
@@ -1018,6 +1057,11 @@ module capuchin_mmu_tb;
           reg_arm        = record.data[0];
           reg_group      = record.data[3:1];
           inject_written = at_edge;
+          inject_effect  = at_edge + 2;
+          if (refill_busy_until > inject_effect)
+            inject_clear_from = clear_edge(inject_effect + 1);
+          else
+            inject_clear_from = NEVER;
         end
         default: ;
       endcase
@@ -1064,6 +1108,7 @@ module capuchin_mmu_tb;
       axi_ar_fresh              = 1'b1;
       axi_read_current.accepted = at_edge;
       axi_read_current.expected = register_value(axi_read_current.address);
+      read_clear_from           = inject_clear_from;
     end
 
     // One write at a time, so nothing is taken until the B handshake
@@ -1143,6 +1188,10 @@ module capuchin_mmu_tb;
           REG_INJECT: begin
             if (axi_rdata !== axi_read_current.expected && axi_rdata !== (axi_read_current.expected & ~32'd1))
               fail($sformatf("INJECT reads %08h, expected %08h", axi_rdata, axi_read_current.expected));
+            if (!axi_r_seen && axi_rdata[0] === 1'b0 && axi_read_current.expected[0] &&
+                axi_read_current.accepted < read_clear_from)
+              fail($sformatf("INJECT reads %08h at AR edge %0d, but no refill granted after the arming at %0d can have been written",
+                             axi_rdata, axi_read_current.accepted, inject_effect));
             if (axi_rdata[0] === 1'b0 && reg_arm && inject_written < axi_read_current.accepted)
               reg_arm = 1'b0;
           end
@@ -1361,6 +1410,8 @@ module capuchin_mmu_tb;
       if (mnt_outstanding.size() > 0 || model.pending.size() > 0 || core_reset_low || axi_reset_low ||
           in_core_reset(upcoming, 0, 8))
         disturbed = upcoming;
+      if (mnt_outstanding.size() > 0 && refill_busy_until >= upcoming)
+        refill_busy_until = upcoming + REFILL_SLACK;
       if (upcoming > watchdog_edges) begin
         fail($sformatf("watchdog: test %s still running at edge %0d", test_name, upcoming));
         $display("BENCH FAIL");
@@ -2418,7 +2469,7 @@ module capuchin_mmu_tb;
 
     // Random parity errors under traffic
     fill_pool(0, 64);
-    fill_pool(1, 64);
+    ls_pool[1] = ls_pool[0];
     walk_latency_min     = 3;
     walk_latency_max     = 30;
     walk_bad_parity_rate = 60;
@@ -2434,6 +2485,551 @@ module capuchin_mmu_tb;
     end
     traffic(1'b0);
     walk_bad_parity_rate = 0;
+    inject_cases();
+  endtask
+
+  // ------------------------------------------------------------------
+  // Test: parity, error injection
+  // ------------------------------------------------------------------
+
+  localparam int ENTRY_CLEAN  = 0;
+  localparam int ENTRY_BAD    = 1;
+  localparam int ENTRY_ABSENT = 2;
+
+  function automatic bit [31:0] inject_value(int group, bit arm);
+    return {28'd0, 3'(group), arm};
+  endfunction
+
+  function automatic bit [31:0] probe_log(page_key_t key, int way);
+    return {17'd0, 8'(key_set(key)), 2'(way), 2'(key_bank(key)), 1'b1, 1'b0, 1'b1};
+  endfunction
+
+  function automatic int other_bank(page_key_t key);
+    return (key_bank(key) + 1) % 4;
+  endfunction
+
+  function automatic void stop(string message);
+    fail(message);
+    $display("BENCH FAIL");
+    $finish;
+  endfunction
+
+  task automatic wait_until(longint target);
+    while (edge_count < target)
+      wait_edges(1);
+  endtask
+
+  task automatic fresh_page(int bank, output lookup_t request, output page_key_t key);
+    if (!find_page(0, inject_index, bank, -1, 2'd0, 8'd0, request, inject_index))
+      stop("no unused page found for the injection cases");
+    inject_index++;
+    key = key_of(0, request, 8'd0);
+  endtask
+
+  task automatic held_walk(int port, page_key_t key, output walk_record walk);
+    walk = null;
+    for (int count = 0; count < 200 && walk == null; count++) begin
+      foreach (walks[index])
+        if (walk == null && walks[index].id[0] == port && walks[index].key == key)
+          walk = walks[index];
+      if (walk == null)
+        wait_edges(1);
+    end
+    if (walk == null)
+      stop($sformatf("port %0d never walked for key %019h", port, key));
+  endtask
+
+  // The response is offered for edge at, so this is called before edge at
+  task automatic release_walk(walk_record walk, longint at);
+    if (edge_count >= at)
+      stop($sformatf("walk response for edge %0d released at edge %0d", at, edge_count));
+    walk.held = 1'b0;
+    walk.due  = at;
+  endtask
+
+  task automatic expect_delivery(walk_record walk, longint at, string label);
+    while (walk.delivered < 0 && edge_count < at + 40)
+      wait_edges(1);
+    if (walk.delivered != at)
+      fail($sformatf("%s: walk response for key %019h taken at %0d, expected %0d", label, walk.key,
+                     walk.delivered, at));
+  endtask
+
+  // Walk on a fresh page, held until released
+  task automatic start_miss(int port, lookup_t request, page_key_t key, output walk_record walk);
+    walk_hold = 1'b1;
+    ls_queue[port].push_back(request);
+    held_walk(port, key, walk);
+  endtask
+
+  task automatic refill_now(int port, lookup_t request, page_key_t key, string label);
+    walk_record walk;
+    longint     response;
+    start_miss(port, request, key, walk);
+    response = edge_count + 2;
+    release_walk(walk, response);
+    expect_delivery(walk, response, label);
+    wait_idle();
+    wait_until(response + 8);
+    void'(array.install(key));
+  endtask
+
+  // AW and W, or AR, are offered at aclk edge at
+  task automatic write_at(bit [11:0] address, bit [31:0] data, longint at, output axi_record record);
+    if (at % 2 == 0 || edge_count >= at)
+      stop($sformatf("write for edge %0d planned at edge %0d", at, edge_count));
+    wait_until(at - 1);
+    record = post_axi_write(address, data, 4'hF, 0, 0);
+  endtask
+
+  task automatic read_at(bit [11:0] address, longint at, output axi_record record);
+    if (at % 2 == 0 || edge_count >= at)
+      stop($sformatf("read for edge %0d planned at edge %0d", at, edge_count));
+    wait_until(at - 1);
+    record = post_axi_read(address);
+  endtask
+
+  task automatic expect_inject(bit [31:0] expected, string label);
+    bit [31:0] value;
+    axi_read(REG_INJECT, value);
+    if (value !== expected)
+      fail($sformatf("%s: INJECT reads %08h, expected %08h", label, value, expected));
+  endtask
+
+  // A write of LPID with its value empties the ERAT and leaves the array, so
+  // the lookup that follows probes the page's set
+  task automatic expect_entry(int port, lookup_t request, page_key_t key, int state, string label);
+    lookup_record record;
+    bit [31:0]    value;
+    int           way;
+
+    walk_hold = 1'b0;
+    way       = array.find(key);
+    axi_write(REG_LPID, {24'd0, model.lpid});
+    wait_idle();
+    wait_edges(2);
+    lookup(port, request, record);
+    axi_read(REG_PERR_LOG, value);
+    case (state)
+      ENTRY_BAD: begin
+        if (record.walks != 1 || record.fault)
+          fail($sformatf("%s: lookup of the injected entry made %0d walks (fault %0d), expected a walk after its parity error",
+                         label, record.walks, record.fault));
+        if (way < 0 || value !== probe_log(key, way))
+          fail($sformatf("%s: PERR_LOG reads %08h, expected %08h (bank %0d set %0d way %0d)", label, value,
+                         probe_log(key, way), key_bank(key), key_set(key), way));
+        array.invalidate_key(key);
+      end
+      ENTRY_CLEAN: begin
+        if (record.walks != 0)
+          fail($sformatf("%s: lookup of a clean entry in bank %0d set %0d made %0d walks", label, key_bank(key),
+                         key_set(key), record.walks));
+        if (value !== 32'd0)
+          fail($sformatf("%s: PERR_LOG reads %08h after a clean entry, expected 0", label, value));
+      end
+      default: begin
+        if (record.walks != 1)
+          fail($sformatf("%s: lookup of a page that the array cannot hold made %0d walks", label, record.walks));
+        if (value !== 32'd0)
+          fail($sformatf("%s: PERR_LOG reads %08h, expected 0", label, value));
+      end
+    endcase
+    void'(array.install(key));
+    if (value !== 32'd0)
+      axi_write(REG_PERR_LOG, 32'h1);
+  endtask
+
+  // Two misses to one page. The first refill is written here, and the
+  // walk of the second is left held, so that its refill is dropped.
+  task automatic duplicate_walks(lookup_t request, page_key_t key, int first, string label, output walk_record second);
+    walk_record walk [2];
+    longint     response;
+    walk_hold = 1'b1;
+    ls_queue[0].push_back(request);
+    ls_queue[1].push_back(request);
+    held_walk(0, key, walk[0]);
+    held_walk(1, key, walk[1]);
+    response = edge_count + 2;
+    release_walk(walk[first], response);
+    expect_delivery(walk[first], response, label);
+    while (ls_inflight[first].size() > 0)
+      wait_edges(1);
+    wait_until(response + 6);
+    void'(array.install(key));
+    second = walk[1 - first];
+  endtask
+
+  task automatic clean_start(string label);
+    walk_hold = 1'b0;
+    wait_idle();
+    while (walks.size() > 0 || walk_current != null)
+      wait_edges(1);
+    axi_write(REG_INJECT, 32'd0);
+    expect_log(label, 32'd0);
+  endtask
+
+  // An arming left by the random traffic is still taken by the next written refill
+  task automatic inject_leftover(bit [31:0] left);
+    lookup_t   page;
+    page_key_t key;
+    fresh_page(-1, page, key);
+    refill_now(0, page, key, "arming left by the traffic");
+    expect_inject(inject_value(left[3:1], 1'b0), "arming left by the traffic, after a refill");
+    expect_entry(1, page, key, ENTRY_BAD, "arming left by the traffic");
+    $display("injection: the arming left by the random traffic corrupted the next refill");
+  endtask
+
+  // Failing case of release 1.0
+  task automatic inject_dropped(int trial);
+    lookup_t    page;
+    lookup_t    other;
+    page_key_t  page_key;
+    page_key_t  other_key;
+    walk_record second;
+    longint     response;
+    int         first;
+    int         group;
+    string      label;
+
+    first = trial % 2;
+    group = (trial * 3 + 5) % 8;
+    label = $sformatf("dropped refill %0d", trial);
+    clean_start(label);
+    fresh_page(-1, page, page_key);
+    fresh_page(trial < 2 ? key_bank(page_key) : other_bank(page_key), other, other_key);
+    duplicate_walks(page, page_key, first, label, second);
+    axi_write(REG_INJECT, inject_value(group, 1'b1));
+    response = edge_count + 2;
+    release_walk(second, response);
+    expect_delivery(second, response, label);
+    wait_idle();
+    wait_until(response + 12);
+    expect_inject(inject_value(group, 1'b1), {label, ", after the refill of a page already held"});
+    refill_now(first, other, other_key, label);
+    expect_inject(inject_value(group, 1'b0), {label, ", after the next refill"});
+    expect_entry(first, other, other_key, ENTRY_BAD, {label, ", next refill"});
+    expect_entry(1 - first, page, page_key, ENTRY_CLEAN, {label, ", page written before the arming"});
+    expect_entry(1 - first, other, other_key, ENTRY_CLEAN, {label, ", next refill walked again"});
+  endtask
+
+  // Two refills granted close together. The second is granted at its own
+  // R+2, or three edges after the first in the same bank, and it takes an
+  // injection that the first dropped only when granted after the first's G+2.
+  task automatic inject_close(bit first_dropped, bit same_bank, int gap, int phase);
+    lookup_t    pages [3];
+    page_key_t  keys [3];
+    walk_record walk [2];
+    longint     response;
+    longint     first_grant;
+    longint     second_grant;
+    bit         second_takes;
+    int         group;
+    string      outcome;
+    string      side;
+    string      label;
+
+    outcome = "written";
+    side    = "other";
+    if (first_dropped)
+      outcome = "dropped";
+    if (same_bank)
+      side = "same";
+    label = $sformatf("close refills, first %s, %s bank, gap %0d, phase %0d", outcome, side, gap, phase);
+    group = (gap + 2 * phase + 5 * same_bank) % 8;
+    clean_start(label);
+    fresh_page(-1, pages[0], keys[0]);
+    fresh_page(same_bank ? key_bank(keys[0]) : other_bank(keys[0]), pages[1], keys[1]);
+    if (first_dropped) begin
+      duplicate_walks(pages[0], keys[0], 0, label, walk[0]);
+      start_miss(0, pages[1], keys[1], walk[1]);
+    end
+    else begin
+      start_miss(0, pages[0], keys[0], walk[0]);
+      start_miss(1, pages[1], keys[1], walk[1]);
+    end
+    axi_write(REG_INJECT, inject_value(group, 1'b1));
+    response = edge_count + 2;
+    if (response % 2 != phase)
+      response++;
+    release_walk(walk[0], response);
+    release_walk(walk[1], response + gap);
+    expect_delivery(walk[0], response, label);
+    expect_delivery(walk[1], response + gap, label);
+    wait_idle();
+    wait_until(response + gap + 12);
+    first_grant  = response + 2;
+    second_grant = later(response + gap + 2, first_grant + (same_bank ? 3 : 1));
+    second_takes = first_dropped && second_grant > first_grant + 2;
+    if (!first_dropped)
+      void'(array.install(keys[0]));
+    void'(array.install(keys[1]));
+    expect_inject(inject_value(group, first_dropped && !second_takes), {label, ", after both refills"});
+    if (first_dropped && !second_takes) begin
+      fresh_page(-1, pages[2], keys[2]);
+      refill_now(0, pages[2], keys[2], label);
+      expect_inject(inject_value(group, 1'b0), {label, ", after a third refill"});
+      expect_entry(0, pages[2], keys[2], ENTRY_BAD, {label, ", third refill"});
+    end
+    if (!first_dropped)
+      expect_entry(0, pages[0], keys[0], ENTRY_BAD, {label, ", first refill"});
+    expect_entry(1, pages[1], keys[1], second_takes ? ENTRY_BAD : ENTRY_CLEAN, {label, ", second refill"});
+  endtask
+
+  // ARM clears at the first aclk edge after the write at G+2
+  task automatic inject_clear_timing(int phase, bit late);
+    lookup_t    page;
+    page_key_t  key;
+    walk_record walk;
+    axi_record  read;
+    longint     response;
+    longint     clear;
+    longint     target;
+    int         group;
+    string      moment;
+    string      label;
+
+    moment = "one aclk edge before";
+    if (late)
+      moment = "at";
+    label = $sformatf("ARM clear timing, phase %0d, read %s the clear edge", phase, moment);
+    group = 2 * phase + late + 2;
+    clean_start(label);
+    fresh_page(-1, page, key);
+    start_miss(0, page, key, walk);
+    axi_write(REG_INJECT, inject_value(group, 1'b1));
+    response = edge_count + 4;
+    if (response % 2 != phase)
+      response++;
+    release_walk(walk, response);
+    clear  = clear_edge(response + 2);
+    target = late ? clear : clear - 2;
+    read_at(REG_INJECT, target, read);
+    expect_delivery(walk, response, label);
+    wait_axi(read);
+    if (read.accepted != target)
+      fail($sformatf("%s: AR handshake at %0d, planned at %0d", label, read.accepted, target));
+    if (read.read_data !== inject_value(group, !late))
+      fail($sformatf("%s: INJECT read at AR edge %0d reads %08h, expected %08h (walk response at %0d, ARM clears at %0d)",
+                     label, read.accepted, read.read_data, inject_value(group, !late), response, clear));
+    wait_idle();
+    void'(array.install(key));
+    expect_inject(inject_value(group, 1'b0), {label, ", after the refill"});
+    expect_entry(1, page, key, ENTRY_BAD, label);
+  endtask
+
+  // A write of INJECT that takes effect at G + offset, while the refill of a
+  // page is granted at G. Kind 0 arms another group, kind 1 writes the same
+  // value again and kind 2 writes ARM = 0.
+  task automatic inject_write_in_flight(int kind, int offset, bit dropped);
+    lookup_t    pages [2];
+    page_key_t  keys [2];
+    walk_record walk;
+    axi_record  write;
+    longint     response;
+    longint     effect;
+    int         group;
+    int         new_group;
+    bit         first_bad;
+    bit         armed_after;
+    string      sign;
+    string      label;
+
+    sign = "+";
+    if (offset < 0)
+      sign = "";
+    label     = $sformatf("INJECT write %0d at G%s%0d, refill %s", kind, sign, offset, dropped ? "dropped" : "written");
+    group     = (offset + 3) % 8;
+    new_group = kind == 1 ? group : (group + 1 + kind) % 8;
+    clean_start(label);
+    fresh_page(-1, pages[0], keys[0]);
+    fresh_page(-1, pages[1], keys[1]);
+    if (dropped)
+      duplicate_walks(pages[0], keys[0], 1, label, walk);
+    else
+      start_miss(0, pages[0], keys[0], walk);
+    axi_write(REG_INJECT, inject_value(group, 1'b1));
+    response = edge_count + 8;
+    if ((response + 2 + offset) % 2 == 0)
+      response++;
+    effect = response + 2 + offset;
+    release_walk(walk, response);
+    write_at(REG_INJECT, inject_value(new_group, kind != 2), effect - 2, write);
+    expect_delivery(walk, response, label);
+    wait_axi(write);
+    if (write.accepted != effect - 2)
+      fail($sformatf("%s: write handshake at %0d, planned at %0d", label, write.accepted, effect - 2));
+    wait_idle();
+    wait_until(later(response, effect) + 12);
+
+    // A write before the grant edge is seen by the grant
+    first_bad   = !dropped && (offset >= 0 || kind != 2);
+    armed_after = kind != 2 && (offset >= 0 || dropped);
+    if (!dropped)
+      void'(array.install(keys[0]));
+    expect_inject(inject_value(new_group, armed_after), {label, ", after the refill in flight"});
+    refill_now(0, pages[1], keys[1], label);
+    expect_inject(inject_value(new_group, 1'b0), {label, ", after the next refill"});
+    if (!dropped)
+      expect_entry(0, pages[0], keys[0], first_bad ? ENTRY_BAD : ENTRY_CLEAN, {label, ", refill in flight"});
+    expect_entry(1, pages[1], keys[1], armed_after ? ENTRY_BAD : ENTRY_CLEAN, {label, ", next refill"});
+  endtask
+
+  // rst_n sampled low at edge R + offset, for a refill granted at R+2
+  task automatic inject_core_reset(int offset);
+    lookup_t    pages [2];
+    page_key_t  keys [2];
+    walk_record walk;
+    longint     response;
+    longint     reset_edge;
+    bit         written;
+    int         group;
+    string      label;
+
+    label = $sformatf("core reset at R+%0d", offset);
+    group = (offset + 6) % 8;
+    clean_start(label);
+    fresh_page(-1, pages[0], keys[0]);
+    fresh_page(-1, pages[1], keys[1]);
+    start_miss(0, pages[0], keys[0], walk);
+    axi_write(REG_INJECT, inject_value(group, 1'b1));
+    response   = edge_count + 4;
+    reset_edge = response + offset;
+    release_walk(walk, response);
+    wait_until(reset_edge - 1);
+    core_reset_request = 4;
+    wait_edges(2);
+    while (core_reset_low)
+      wait_edges(1);
+    wait_edges(4);
+    if (walk.delivered != response)
+      fail($sformatf("%s: walk response taken at %0d, expected %0d", label, walk.delivered, response));
+    if (core_reset_first != reset_edge)
+      fail($sformatf("%s: rst_n sampled low at %0d, planned at %0d", label, core_reset_first, reset_edge));
+    program_slb();
+    wait_edges(MNT_GAP);
+    array.clear();
+
+    // The write at G+2 = R+4 lands when it falls at or before k+1
+    written = response + 4 <= reset_edge + 1;
+    expect_inject(inject_value(group, !written), {label, ", after the reset"});
+    refill_now(0, pages[1], keys[1], label);
+    expect_inject(inject_value(group, 1'b0), {label, ", after the first refill past the reset"});
+    expect_entry(0, pages[1], keys[1], written ? ENTRY_CLEAN : ENTRY_BAD, {label, ", first refill past the reset"});
+    expect_entry(1, pages[0], keys[0], ENTRY_ABSENT, {label, ", page of the refill in flight"});
+  endtask
+
+  // aresetn sampled low at aclk edge G + offset, for a refill granted at G,
+  // or both resets together
+  task automatic inject_axi_reset(int offset, bit power_on_reset);
+    lookup_t    pages [3];
+    page_key_t  keys [3];
+    walk_record walk;
+    longint     response;
+    longint     reset_edge;
+    int         group;
+    string      reset_name;
+    string      label;
+
+    reset_name = "AXI reset";
+    if (power_on_reset)
+      reset_name = "power-on reset";
+    label = $sformatf("%s at G+%0d", reset_name, offset);
+    group = (offset + 1) % 8;
+    clean_start(label);
+    for (int page = 0; page < 3; page++)
+      fresh_page(-1, pages[page], keys[page]);
+    start_miss(0, pages[0], keys[0], walk);
+    axi_write(REG_INJECT, inject_value(group, 1'b1));
+    response = edge_count + 4;
+    if ((response + 2 + offset) % 2 == 0)
+      response++;
+    reset_edge = response + 2 + offset;
+    release_walk(walk, response);
+    wait_until(reset_edge - 1);
+    axi_reset_request = power_on_reset ? 5 : 2;
+    if (power_on_reset)
+      core_reset_request = 10;
+    wait_edges(2);
+    while (axi_reset_low || core_reset_low)
+      wait_edges(1);
+    wait_edges(8);
+    if (walk.delivered != response)
+      fail($sformatf("%s: walk response taken at %0d, expected %0d", label, walk.delivered, response));
+    if (axi_reset_first != reset_edge)
+      fail($sformatf("%s: aresetn sampled low at %0d, planned at %0d", label, axi_reset_first, reset_edge));
+    wait_idle();
+    if (power_on_reset) begin
+      program_slb();
+      wait_edges(MNT_GAP);
+      array.clear();
+    end
+    else
+      void'(array.install(keys[0]));
+
+    // No injection until INJECT is written again
+    expect_inject(32'd0, {label, ", after the reset"});
+    refill_now(0, pages[1], keys[1], label);
+    expect_inject(32'd0, {label, ", after a refill past the reset"});
+    axi_write(REG_INJECT, inject_value(group + 2, 1'b1));
+    wait_edges(12);
+    expect_inject(inject_value(group + 2, 1'b1), {label, ", arming written after the reset"});
+    refill_now(0, pages[2], keys[2], label);
+    expect_inject(inject_value(group + 2, 1'b0), {label, ", after the refill of the new arming"});
+    expect_entry(1, pages[0], keys[0], power_on_reset ? ENTRY_ABSENT : ENTRY_BAD, {label, ", refill in flight"});
+    expect_entry(1, pages[1], keys[1], ENTRY_CLEAN, {label, ", refill past the reset"});
+    expect_entry(1, pages[2], keys[2], ENTRY_BAD, {label, ", refill of the new arming"});
+  endtask
+
+  task automatic inject_cases();
+    bit [31:0] left;
+    mnt_record operation;
+
+    walk_latency_min = 3;
+    walk_latency_max = 3;
+    walk_reorder     = 1'b0;
+    walk_ready_rate  = 1000;
+    ls_store_rate    = 0;
+    ls_bad_priv_rate = 0;
+    walk_hold        = 1'b0;
+    wait_idle();
+    while (walks.size() > 0 || walk_current != null)
+      wait_edges(1);
+    axi_read(REG_INJECT, left);
+    operation = post_tlbia(1'b0);
+    wait_maintenance(operation);
+    wait_edges(MNT_GAP);
+    program_slb();
+    wait_edges(MNT_GAP);
+    array.clear();
+    axi_write(REG_PERR_LOG, 32'h1);
+    if (left[0])
+      inject_leftover(left);
+
+    for (int trial = 0; trial < 4; trial++)
+      inject_dropped(trial);
+    for (int phase = 0; phase < 2; phase++) begin
+      inject_close(1'b0, 1'b0, 1, phase);
+      inject_close(1'b0, 1'b0, 2, phase);
+      inject_close(1'b0, 1'b1, 1, phase);
+      inject_close(1'b1, 1'b1, 1, phase);
+      for (int gap = 1; gap <= 3; gap++)
+        inject_close(1'b1, 1'b0, gap, phase);
+      inject_clear_timing(phase, 1'b0);
+      inject_clear_timing(phase, 1'b1);
+    end
+    for (int kind = 0; kind < 3; kind++)
+      for (int offset = -1; offset <= 4; offset++)
+        inject_write_in_flight(kind, offset, 1'b0);
+    inject_write_in_flight(0, 1, 1'b1);
+    inject_write_in_flight(2, 0, 1'b1);
+    inject_write_in_flight(2, 2, 1'b1);
+    for (int offset = 0; offset <= 6; offset++)
+      inject_core_reset(offset);
+    for (int offset = 0; offset <= 6; offset++)
+      inject_axi_reset(offset, 1'b0);
+    inject_axi_reset(0, 1'b1);
+    inject_axi_reset(1, 1'b1);
+    clean_start("end of the injection cases");
   endtask
 
   // ------------------------------------------------------------------
@@ -3837,6 +4433,11 @@ module capuchin_mmu_tb;
     axi_ready_rate         = 1000;
     axi_config_writes      = 0;
     inject_written         = -1;
+    inject_effect          = -1;
+    inject_clear_from      = NEVER;
+    read_clear_from        = NEVER;
+    refill_busy_until      = -1;
+    inject_index           = 20000;
     check_walk_timing      = 1'b0;
     late_walks             = 0;
     for (int port = 0; port < 2; port++) begin
@@ -3904,7 +4505,7 @@ module capuchin_mmu_tb;
       "workload":    limit = 80000;
       "maintenance": limit = 200000;
       "resets":      limit = 80000;
-      "parity":      limit = 60000;
+      "parity":      limit = 120000;
       "axi":         limit = 40000;
       "races":       limit = 200000;
       "replacement": limit = 60000;
diff --git a/tb/capuchin_mmu_tb_pkg.sv b/tb/capuchin_mmu_tb_pkg.sv
index 16fe71f..1175daf 100644
--- a/tb/capuchin_mmu_tb_pkg.sv
+++ b/tb/capuchin_mmu_tb_pkg.sv
@@ -522,6 +522,10 @@ package capuchin_mmu_tb_pkg;
     bit         bad_parity;
     bit         held;
     bit         before_reset;
+
+    function new();
+      delivered = -1;
+    endfunction
   endclass
 
   class mnt_record;
