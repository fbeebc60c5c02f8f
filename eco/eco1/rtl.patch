diff -ruN a/rtl/capuchin_mmu.sv b/rtl/capuchin_mmu.sv
--- a/rtl/capuchin_mmu.sv	2026-12-21 18:50:57.493100665 +0000
+++ b/rtl/capuchin_mmu.sv	2026-12-21 18:50:57.497539707 +0000
@@ -100,6 +100,8 @@
   logic [2:0]            inject_group;
   logic                  inject_done_toggle;
   logic                  inject_done_seen;
+  logic                  inject_write_toggle;
+  logic                  inject_done_write;
   logic                  cfg_write_toggle;
   logic                  perr_req_toggle;
   logic [13:0]           perr_info;
@@ -208,6 +210,8 @@
   logic [BANKS-1:0]                 bank_perr_valid;
   logic [BANKS-1:0][1:0]            bank_perr_way;
   logic [BANKS-1:0][SET_BITS-1:0]   bank_perr_set;
+  logic [BANKS-1:0]                 bank_refill_done;
+  logic [BANKS-1:0]                 bank_refill_written;
 
   // ------------------------------------------------------------------
   // Lookup ports
@@ -487,75 +491,83 @@
   );
 
   mmu_bank u_bank0 (
-    .clk           (clk),
-    .reset_stage   (reset_stage),
-    .scan_en       (scan_en),
-    .req_valid     (bank_valid[0]),
-    .req           (bank_request[0]),
-    .req_entry     (bank_entry[0]),
-    .ready         (bank_ready[0]),
-    .rsp_valid     (bank_rsp_valid[0]),
-    .rsp_source    (bank_rsp_source[0]),
-    .rsp           (bank_rsp[0]),
-    .clear_all     (bank_clear_all),
-    .parity_enable (parity_enable),
-    .perr_valid    (bank_perr_valid[0]),
-    .perr_way      (bank_perr_way[0]),
-    .perr_set      (bank_perr_set[0])
+    .clk            (clk),
+    .reset_stage    (reset_stage),
+    .scan_en        (scan_en),
+    .req_valid      (bank_valid[0]),
+    .req            (bank_request[0]),
+    .req_entry      (bank_entry[0]),
+    .ready          (bank_ready[0]),
+    .rsp_valid      (bank_rsp_valid[0]),
+    .rsp_source     (bank_rsp_source[0]),
+    .rsp            (bank_rsp[0]),
+    .clear_all      (bank_clear_all),
+    .parity_enable  (parity_enable),
+    .perr_valid     (bank_perr_valid[0]),
+    .perr_way       (bank_perr_way[0]),
+    .perr_set       (bank_perr_set[0]),
+    .refill_done    (bank_refill_done[0]),
+    .refill_written (bank_refill_written[0])
   );
 
   mmu_bank u_bank1 (
-    .clk           (clk),
-    .reset_stage   (reset_stage),
-    .scan_en       (scan_en),
-    .req_valid     (bank_valid[1]),
-    .req           (bank_request[1]),
-    .req_entry     (bank_entry[1]),
-    .ready         (bank_ready[1]),
-    .rsp_valid     (bank_rsp_valid[1]),
-    .rsp_source    (bank_rsp_source[1]),
-    .rsp           (bank_rsp[1]),
-    .clear_all     (bank_clear_all),
-    .parity_enable (parity_enable),
-    .perr_valid    (bank_perr_valid[1]),
-    .perr_way      (bank_perr_way[1]),
-    .perr_set      (bank_perr_set[1])
+    .clk            (clk),
+    .reset_stage    (reset_stage),
+    .scan_en        (scan_en),
+    .req_valid      (bank_valid[1]),
+    .req            (bank_request[1]),
+    .req_entry      (bank_entry[1]),
+    .ready          (bank_ready[1]),
+    .rsp_valid      (bank_rsp_valid[1]),
+    .rsp_source     (bank_rsp_source[1]),
+    .rsp            (bank_rsp[1]),
+    .clear_all      (bank_clear_all),
+    .parity_enable  (parity_enable),
+    .perr_valid     (bank_perr_valid[1]),
+    .perr_way       (bank_perr_way[1]),
+    .perr_set       (bank_perr_set[1]),
+    .refill_done    (bank_refill_done[1]),
+    .refill_written (bank_refill_written[1])
   );
 
   mmu_bank u_bank2 (
-    .clk           (clk),
-    .reset_stage   (reset_stage),
-    .scan_en       (scan_en),
-    .req_valid     (bank_valid[2]),
-    .req           (bank_request[2]),
-    .req_entry     (bank_entry[2]),
-    .ready         (bank_ready[2]),
-    .rsp_valid     (bank_rsp_valid[2]),
-    .rsp_source    (bank_rsp_source[2]),
-    .rsp           (bank_rsp[2]),
-    .clear_all     (bank_clear_all),
-    .parity_enable (parity_enable),
-    .perr_valid    (bank_perr_valid[2]),
-    .perr_way      (bank_perr_way[2]),
-    .perr_set      (bank_perr_set[2])
+    .clk            (clk),
+    .reset_stage    (reset_stage),
+    .scan_en        (scan_en),
+    .req_valid      (bank_valid[2]),
+    .req            (bank_request[2]),
+    .req_entry      (bank_entry[2]),
+    .ready          (bank_ready[2]),
+    .rsp_valid      (bank_rsp_valid[2]),
+    .rsp_source     (bank_rsp_source[2]),
+    .rsp            (bank_rsp[2]),
+    .clear_all      (bank_clear_all),
+    .parity_enable  (parity_enable),
+    .perr_valid     (bank_perr_valid[2]),
+    .perr_way       (bank_perr_way[2]),
+    .perr_set       (bank_perr_set[2]),
+    .refill_done    (bank_refill_done[2]),
+    .refill_written (bank_refill_written[2])
   );
 
   mmu_bank u_bank3 (
-    .clk           (clk),
-    .reset_stage   (reset_stage),
-    .scan_en       (scan_en),
-    .req_valid     (bank_valid[3]),
-    .req           (bank_request[3]),
-    .req_entry     (bank_entry[3]),
-    .ready         (bank_ready[3]),
-    .rsp_valid     (bank_rsp_valid[3]),
-    .rsp_source    (bank_rsp_source[3]),
-    .rsp           (bank_rsp[3]),
-    .clear_all     (bank_clear_all),
-    .parity_enable (parity_enable),
-    .perr_valid    (bank_perr_valid[3]),
-    .perr_way      (bank_perr_way[3]),
-    .perr_set      (bank_perr_set[3])
+    .clk            (clk),
+    .reset_stage    (reset_stage),
+    .scan_en        (scan_en),
+    .req_valid      (bank_valid[3]),
+    .req            (bank_request[3]),
+    .req_entry      (bank_entry[3]),
+    .ready          (bank_ready[3]),
+    .rsp_valid      (bank_rsp_valid[3]),
+    .rsp_source     (bank_rsp_source[3]),
+    .rsp            (bank_rsp[3]),
+    .clear_all      (bank_clear_all),
+    .parity_enable  (parity_enable),
+    .perr_valid     (bank_perr_valid[3]),
+    .perr_way       (bank_perr_way[3]),
+    .perr_set       (bank_perr_set[3]),
+    .refill_done    (bank_refill_done[3]),
+    .refill_written (bank_refill_written[3])
   );
 
   // ------------------------------------------------------------------
@@ -609,48 +621,52 @@
   // ------------------------------------------------------------------
 
   mmu_walker_if u_walker (
-    .clk                (clk),
-    .reset_stage        (reset_stage),
-    .scan_en            (scan_en),
-    .por                (por),
-    .wk_req_valid       (wk_req_valid),
-    .wk_req_ready       (wk_req_ready),
-    .wk_req_data        (wk_req_data),
-    .wk_rsp_valid       (wk_rsp_valid),
-    .wk_rsp_ready       (wk_rsp_ready),
-    .wk_rsp_id          (wk_rsp_id),
-    .wk_rsp_fault       (wk_rsp_fault),
-    .wk_rsp_entry       (wk_rsp_entry),
-    .walk_req_valid     (walk_req_valid),
-    .walk_req           (walk_req),
-    .walk_req_taken     (walk_req_taken),
-    .walk_req_id        (walk_req_id),
-    .walk_rsp_valid     (walk_rsp_valid),
-    .walk_rsp_id        (walk_rsp_id),
-    .walk_rsp_fault     (walk_rsp_fault),
-    .walk_rsp_parity_ok (walk_rsp_parity_ok),
-    .walk_rsp_entry     (walk_rsp_entry),
-    .walk_rsp_take      (walk_rsp_take),
-    .walk_hash          (walk_hash),
-    .refill_req_valid   (refill_req_valid),
-    .refill_req_bank    (refill_req_bank),
-    .refill_req         (refill_req),
-    .refill_entry       (refill_entry),
-    .refill_grant       (refill_grant),
-    .mnt_busy           (mnt_busy),
-    .inval              (inval),
-    .inval_valid        (inval_valid),
-    .parity_enable      (parity_enable),
-    .inject_arm         (inject_arm),
-    .inject_group       (inject_group),
-    .inject_done_seen   (inject_done_seen),
-    .inject_done_toggle (inject_done_toggle),
-    .bank_perr_valid    (bank_perr_valid),
-    .bank_perr_way      (bank_perr_way),
-    .bank_perr_set      (bank_perr_set),
-    .perr_req_toggle    (perr_req_toggle),
-    .perr_info          (perr_info),
-    .perr_ack_toggle    (perr_ack_toggle)
+    .clk                 (clk),
+    .reset_stage         (reset_stage),
+    .scan_en             (scan_en),
+    .por                 (por),
+    .wk_req_valid        (wk_req_valid),
+    .wk_req_ready        (wk_req_ready),
+    .wk_req_data         (wk_req_data),
+    .wk_rsp_valid        (wk_rsp_valid),
+    .wk_rsp_ready        (wk_rsp_ready),
+    .wk_rsp_id           (wk_rsp_id),
+    .wk_rsp_fault        (wk_rsp_fault),
+    .wk_rsp_entry        (wk_rsp_entry),
+    .walk_req_valid      (walk_req_valid),
+    .walk_req            (walk_req),
+    .walk_req_taken      (walk_req_taken),
+    .walk_req_id         (walk_req_id),
+    .walk_rsp_valid      (walk_rsp_valid),
+    .walk_rsp_id         (walk_rsp_id),
+    .walk_rsp_fault      (walk_rsp_fault),
+    .walk_rsp_parity_ok  (walk_rsp_parity_ok),
+    .walk_rsp_entry      (walk_rsp_entry),
+    .walk_rsp_take       (walk_rsp_take),
+    .walk_hash           (walk_hash),
+    .refill_req_valid    (refill_req_valid),
+    .refill_req_bank     (refill_req_bank),
+    .refill_req          (refill_req),
+    .refill_entry        (refill_entry),
+    .refill_grant        (refill_grant),
+    .mnt_busy            (mnt_busy),
+    .inval               (inval),
+    .inval_valid         (inval_valid),
+    .parity_enable       (parity_enable),
+    .inject_arm          (inject_arm),
+    .inject_group        (inject_group),
+    .inject_done_seen    (inject_done_seen),
+    .inject_done_toggle  (inject_done_toggle),
+    .inject_write_toggle (inject_write_toggle),
+    .inject_done_write   (inject_done_write),
+    .bank_refill_done    (bank_refill_done),
+    .bank_refill_written (bank_refill_written),
+    .bank_perr_valid     (bank_perr_valid),
+    .bank_perr_way       (bank_perr_way),
+    .bank_perr_set       (bank_perr_set),
+    .perr_req_toggle     (perr_req_toggle),
+    .perr_info           (perr_info),
+    .perr_ack_toggle     (perr_ack_toggle)
   );
 
   // ------------------------------------------------------------------
@@ -658,38 +674,40 @@
   // ------------------------------------------------------------------
 
   mmu_axi_regs u_axi (
-    .aclk               (aclk),
-    .aresetn            (aresetn),
-    .areset_active      (areset_active),
-    .core_reset_active  (core_reset_active),
-    .axi_awvalid        (axi_awvalid),
-    .axi_awready        (axi_awready),
-    .axi_awaddr         (axi_awaddr),
-    .axi_wvalid         (axi_wvalid),
-    .axi_wready         (axi_wready),
-    .axi_wdata          (axi_wdata),
-    .axi_wstrb          (axi_wstrb),
-    .axi_bvalid         (axi_bvalid),
-    .axi_bready         (axi_bready),
-    .axi_bresp          (axi_bresp),
-    .axi_arvalid        (axi_arvalid),
-    .axi_arready        (axi_arready),
-    .axi_araddr         (axi_araddr),
-    .axi_rvalid         (axi_rvalid),
-    .axi_rready         (axi_rready),
-    .axi_rdata          (axi_rdata),
-    .axi_rresp          (axi_rresp),
-    .lpid               (lpid),
-    .xlate_enable       (xlate_enable),
-    .parity_enable      (parity_enable),
-    .inject_arm         (inject_arm),
-    .inject_group       (inject_group),
-    .cfg_write_toggle   (cfg_write_toggle),
-    .inject_done_toggle (inject_done_toggle),
-    .inject_done_seen   (inject_done_seen),
-    .perr_req_toggle    (perr_req_toggle),
-    .perr_info          (perr_info),
-    .perr_ack_toggle    (perr_ack_toggle)
+    .aclk                (aclk),
+    .aresetn             (aresetn),
+    .areset_active       (areset_active),
+    .core_reset_active   (core_reset_active),
+    .axi_awvalid         (axi_awvalid),
+    .axi_awready         (axi_awready),
+    .axi_awaddr          (axi_awaddr),
+    .axi_wvalid          (axi_wvalid),
+    .axi_wready          (axi_wready),
+    .axi_wdata           (axi_wdata),
+    .axi_wstrb           (axi_wstrb),
+    .axi_bvalid          (axi_bvalid),
+    .axi_bready          (axi_bready),
+    .axi_bresp           (axi_bresp),
+    .axi_arvalid         (axi_arvalid),
+    .axi_arready         (axi_arready),
+    .axi_araddr          (axi_araddr),
+    .axi_rvalid          (axi_rvalid),
+    .axi_rready          (axi_rready),
+    .axi_rdata           (axi_rdata),
+    .axi_rresp           (axi_rresp),
+    .lpid                (lpid),
+    .xlate_enable        (xlate_enable),
+    .parity_enable       (parity_enable),
+    .inject_arm          (inject_arm),
+    .inject_group        (inject_group),
+    .cfg_write_toggle    (cfg_write_toggle),
+    .inject_done_toggle  (inject_done_toggle),
+    .inject_done_seen    (inject_done_seen),
+    .inject_write_toggle (inject_write_toggle),
+    .inject_done_write   (inject_done_write),
+    .perr_req_toggle     (perr_req_toggle),
+    .perr_info           (perr_info),
+    .perr_ack_toggle     (perr_ack_toggle)
   );
 
 endmodule
diff -ruN a/rtl/mmu_axi_regs.sv b/rtl/mmu_axi_regs.sv
--- a/rtl/mmu_axi_regs.sv	2026-12-21 18:50:57.493254613 +0000
+++ b/rtl/mmu_axi_regs.sv	2026-12-21 18:50:57.497711249 +0000
@@ -40,6 +40,8 @@
   output logic                 cfg_write_toggle,
   input  logic                 inject_done_toggle,
   output logic                 inject_done_seen,
+  output logic                 inject_write_toggle,
+  input  logic                 inject_done_write,
   input  logic                 perr_req_toggle,
   input  logic [13:0]          perr_info,
   output logic                 perr_ack_toggle
@@ -230,8 +232,10 @@
   // ------------------------------------------------------------------
 
   logic inject_done;
+  logic inject_current;
 
-  assign inject_done = inject_done_toggle != inject_done_seen;
+  assign inject_done    = inject_done_toggle != inject_done_seen;
+  assign inject_current = inject_done_write == inject_write_toggle;
 
   always_ff @(posedge aclk) begin
     if (areset_active) begin
@@ -240,11 +244,20 @@
     end else if (write_inject) begin
       inject_arm   <= write_data[0];
       inject_group <= write_data[3:1];
-    end else if (inject_done) begin
+    end else if (inject_done && inject_current) begin
       inject_arm   <= 1'b0;
     end
   end
 
+  // Each write of INJECT starts a new arming, which an injection of an
+  // earlier arming still in flight must not clear
+  always_ff @(posedge aclk) begin
+    if (por_aclk)
+      inject_write_toggle <= 1'b0;
+    else if (write_inject)
+      inject_write_toggle <= !inject_write_toggle;
+  end
+
   always_ff @(posedge aclk) begin
     inject_done_seen <= inject_done_toggle;
   end
diff -ruN a/rtl/mmu_bank.sv b/rtl/mmu_bank.sv
--- a/rtl/mmu_bank.sv	2026-12-21 18:50:57.493305448 +0000
+++ b/rtl/mmu_bank.sv	2026-12-21 18:50:57.497770510 +0000
@@ -23,7 +23,10 @@
   input  logic                  parity_enable,
   output logic                  perr_valid,
   output logic [1:0]            perr_way,
-  output logic [SET_BITS-1:0]   perr_set
+  output logic [SET_BITS-1:0]   perr_set,
+
+  output logic                  refill_done,
+  output logic                  refill_written
 );
 
   localparam int ROW_BITS = SETS_PER_ROW * WAYS;
@@ -384,6 +387,10 @@
 
   assign perr_set = result_set;
 
+  // Outcome of a refill in its second cycle, for the error injection
+  assign refill_done    = refill_writing;
+  assign refill_written = install_valid;
+
   // ------------------------------------------------------------------
   // Last LRU write, for the bypass
   // ------------------------------------------------------------------
diff -ruN a/rtl/mmu_walker_if.sv b/rtl/mmu_walker_if.sv
--- a/rtl/mmu_walker_if.sv	2026-12-21 18:50:57.493789034 +0000
+++ b/rtl/mmu_walker_if.sv	2026-12-21 18:50:57.498267901 +0000
@@ -46,6 +46,10 @@
   input  logic [2:0]                 inject_group,
   input  logic                       inject_done_seen,
   output logic                       inject_done_toggle,
+  input  logic                       inject_write_toggle,
+  output logic                       inject_done_write,
+  input  logic [BANKS-1:0]           bank_refill_done,
+  input  logic [BANKS-1:0]           bank_refill_written,
 
   input  logic [BANKS-1:0]           bank_perr_valid,
   input  logic [BANKS-1:0][1:0]      bank_perr_way,
@@ -333,9 +337,10 @@
 
   array_entry_t head_entry;
   logic         inject_ready;
+  logic         inject_busy;
 
   assign head_entry   = queue_entry[head];
-  assign inject_ready = inject_arm && inject_done_toggle == inject_done_seen;
+  assign inject_ready = inject_arm && inject_done_toggle == inject_done_seen && !inject_busy;
 
   always_comb begin
     refill_req_bank   = queue_hash[head][1:0];
@@ -351,11 +356,40 @@
         refill_entry[2 + group] = !head_entry.parity[group];
   end
 
-  // The arm clears only after the register side has seen this toggle
+  // An injected refill is in flight from its grant until its bank writes
+  // or drops it, and no other refill is injected meanwhile
+  logic       inject_take;
+  logic       inject_landed;
+  logic       inject_written;
+  logic [1:0] inject_bank;
+
+  assign inject_take    = refill_grant && inject_ready;
+  assign inject_landed  = inject_busy && bank_refill_done[inject_bank];
+  assign inject_written = inject_landed && bank_refill_written[inject_bank] && !reset;
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      inject_busy <= 1'b0;
+    else if (inject_take)
+      inject_busy <= 1'b1;
+    else if (inject_landed)
+      inject_busy <= 1'b0;
+  end
+
+  always_ff @(posedge clk) begin
+    if (inject_take) begin
+      inject_bank       <= refill_req_bank;
+      inject_done_write <= inject_write_toggle;
+    end
+  end
+
+  // The arm clears only after the register side has seen this toggle. A
+  // refill written in a core reset cycle is not counted, because the
+  // reset clears its valid bit at the same edge.
   always_ff @(posedge clk) begin
     if (por)
       inject_done_toggle <= 1'b0;
-    else if (refill_grant && inject_ready)
+    else if (inject_written)
       inject_done_toggle <= !inject_done_toggle;
   end
 
