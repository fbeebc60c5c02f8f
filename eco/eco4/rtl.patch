--- a/rtl/mmu_maint.sv
+++ b/rtl/mmu_maint.sv
@@ -228,7 +228,8 @@
   // Acknowledge
   // ------------------------------------------------------------------
 
-  // Two edges after the last ERAT invalidation of the operation
+  // Two edges after the last ERAT invalidation of the operation, or as a
+  // core reset ends, which has emptied the ERAT
   assign ack_now = (step == STEP_SETTLE && !settle_wait && !held)
                 || (reset_exit && op_pending && !por);
 
@@ -356,7 +357,8 @@
   assert property (@(posedge clk) disable iff (held !== 1'b0) mnt_ack_valid |=> !mnt_ack_valid)
     else $error("two acknowledges for one operation");
 
-  assert property (@(posedge clk) disable iff (held !== 1'b0) mnt_ack_valid |-> !$past(op_erat_inval, 1) && !$past(op_erat_inval, 2))
+  assert property (@(posedge clk) disable iff (held !== 1'b0)
+                   mnt_ack_valid && !$past(reset_exit) |-> !$past(op_erat_inval, 1) && !$past(op_erat_inval, 2))
     else $error("acknowledge within two edges of an ERAT invalidation");
 
   assert property (@(posedge clk) disable iff (held !== 1'b0) op_pending && !reset_exit |-> step != STEP_IDLE)
