--- a/rtl/capuchin_mmu.sv
+++ b/rtl/capuchin_mmu.sv
@@ -110,6 +110,8 @@
   // Maintenance
   logic                  mnt_busy;
   logic                  inval_valid;
+  logic                  config_flush;
+  logic                  config_pending;
   inval_t                inval;
   logic                  erat_inval_all;
   logic                  erat_inval_slot_valid;
@@ -592,6 +594,8 @@
     .mnt_ack_src           (mnt_ack_src),
     .mnt_busy              (mnt_busy),
     .inval_valid           (inval_valid),
+    .config_flush          (config_flush),
+    .config_pending        (config_pending),
     .inval                 (inval),
     .erat_inval_all        (erat_inval_all),
     .erat_inval_slot_valid (erat_inval_slot_valid),
@@ -652,6 +656,8 @@
     .mnt_busy            (mnt_busy),
     .inval               (inval),
     .inval_valid         (inval_valid),
+    .config_flush        (config_flush),
+    .config_pending      (config_pending),
     .parity_enable       (parity_enable),
     .inject_arm          (inject_arm),
     .inject_group        (inject_group),
--- a/rtl/mmu_maint.sv
+++ b/rtl/mmu_maint.sv
@@ -26,6 +26,8 @@
 
   output logic                  mnt_busy,
   output logic                  inval_valid,
+  output logic                  config_flush,
+  output logic                  config_pending,
   output inval_t                inval,
 
   output logic                  erat_inval_all,
@@ -256,7 +258,6 @@
   // ------------------------------------------------------------------
 
   logic cfg_seen;
-  logic config_flush;
 
   always_ff @(posedge clk)
     cfg_seen <= cfg_write_toggle;
@@ -268,6 +269,8 @@
       config_flush <= cfg_write_toggle != cfg_seen;
   end
 
+  assign config_pending = cfg_write_toggle != cfg_seen;
+
   // ------------------------------------------------------------------
   // Invalidation broadcast
   // ------------------------------------------------------------------
--- a/rtl/mmu_walker_if.sv
+++ b/rtl/mmu_walker_if.sv
@@ -40,6 +40,8 @@
   input  logic                       mnt_busy,
   input  inval_t                     inval,
   input  logic                       inval_valid,
+  input  logic                       config_flush,
+  input  logic                       config_pending,
 
   input  logic                       parity_enable,
   input  logic                       inject_arm,
@@ -274,7 +276,10 @@
   end
 
   assign head_live        = queue_used[head] && queue_live[head];
-  assign refill_req_valid = head_live && !mnt_busy;
+  // A configuration write holds refills from the edge at which it lands
+  // until its flush has marked the queue, so that no refill leaves the
+  // queue at the edge that marks it stale
+  assign refill_req_valid = head_live && !mnt_busy && !config_flush && !config_pending;
   assign pop              = (queue_used[head] && !queue_live[head]) || refill_grant;
 
   always_ff @(posedge clk) begin
@@ -481,4 +486,10 @@
   assert property (@(posedge clk) disable iff (reset !== 1'b0) refill_grant |-> refill_req_valid)
     else $error("refill granted without a request");
 
+  assert property (@(posedge clk) disable iff (reset !== 1'b0) refill_grant |-> !stale[head])
+    else $error("refill granted at the edge that marks it stale");
+
+  assert property (@(posedge clk) disable iff (reset !== 1'b0) refill_grant |-> !config_pending)
+    else $error("refill granted in the cycle after a configuration write");
+
 endmodule
