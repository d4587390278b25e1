diff --git a/rtl/ste_core.sv b/rtl/ste_core.sv
index 1f205d2..3a7fcdd 100644
--- a/rtl/ste_core.sv
+++ b/rtl/ste_core.sv
@@ -101,6 +101,11 @@ module ste_core #(
   logic [5:0]    key_wr_slot;
   logic          key_wr_set_valid;
   logic [511:0]  key_wr_data;
+  logic          remove_valid;
+  logic [39:0]   remove_identity;
+  logic          remove_done;
+  logic          remove_pending;
+  logic          remove_clear;
   logic          hj_valid;
   logic          hj_ready;
   logic [255:0]  hj_key;
@@ -226,6 +231,8 @@ module ste_core #(
     .ins_valid        (ins_valid),
     .ins_ready        (ins_ready),
     .ins_data         (ins_data),
+    .remove_pending   (remove_pending),
+    .remove_clear     (remove_clear),
     .lk_ins_valid     (lk_ins_valid),
     .lk_ins_ready     (lk_ins_ready),
     .lk_ins_data      (lk_ins_data),
@@ -583,22 +590,27 @@ module ste_core #(
   // Identity lookup and register file
 
   ste_lookup u_lookup (
-    .clk         (clk),
-    .rst         (rst),
-    .scan_en     (scan_en),
-    .ins_valid   (lk_ins_valid),
-    .ins_ready   (lk_ins_ready),
-    .ins_data    (lk_ins_data),
-    .lk_valid    (lk_valid),
-    .lk_ready    (lk_ready),
-    .lk_identity (lk_identity),
-    .lk_htag     (lk_htag),
-    .lr_valid    (lr_valid),
-    .lr_hit      (lr_hit),
-    .lr_where    (lr_where),
-    .lr_secret   (lr_secret),
-    .lr_htag     (lr_htag),
-    .init_done   (lookup_init_done)
+    .clk             (clk),
+    .rst             (rst),
+    .scan_en         (scan_en),
+    .ins_valid       (lk_ins_valid),
+    .ins_ready       (lk_ins_ready),
+    .ins_data        (lk_ins_data),
+    .lk_valid        (lk_valid),
+    .lk_ready        (lk_ready),
+    .lk_identity     (lk_identity),
+    .lk_htag         (lk_htag),
+    .lr_valid        (lr_valid),
+    .lr_hit          (lr_hit),
+    .lr_where        (lr_where),
+    .lr_secret       (lr_secret),
+    .lr_htag         (lr_htag),
+    .remove_valid    (remove_valid),
+    .remove_identity (remove_identity),
+    .remove_done     (remove_done),
+    .remove_pending  (remove_pending),
+    .remove_clear    (remove_clear),
+    .init_done       (lookup_init_done)
   );
 
   ste_regs u_regs (
@@ -616,6 +628,9 @@ module ste_core #(
     .key_wr_slot      (key_wr_slot),
     .key_wr_set_valid (key_wr_set_valid),
     .key_wr_data      (key_wr_data),
+    .remove_valid     (remove_valid),
+    .remove_identity  (remove_identity),
+    .remove_done      (remove_done),
     .vd_fire          (vd_valid && vd_ready),
     .vd_accept        (vd_data[7])
   );
diff --git a/rtl/ste_ingest.sv b/rtl/ste_ingest.sv
index 549fc9e..5a329b0 100644
--- a/rtl/ste_ingest.sv
+++ b/rtl/ste_ingest.sv
@@ -19,6 +19,8 @@ module ste_ingest (
   input  logic          ins_valid,
   output logic          ins_ready,
   input  logic [319:0]  ins_data,
+  input  logic          remove_pending,
+  output logic          remove_clear,
   output logic          lk_ins_valid,
   input  logic          lk_ins_ready,
   output logic [319:0]  lk_ins_data,
@@ -202,6 +204,8 @@ module ste_ingest (
   // ---------------------------------------------------------------------------
   // Install ordering. An IDENTITY beat that may start a lookup holds installs back from the cycle of
   // its transfer until the lookup has reached the table, so installs and lookups apply in port order.
+  // A remove waits in the same way for every lookup and install taken before it, and holds new
+  // installs back while it waits.
 
   logic       port_in_message;
   logic [1:0] candidates;
@@ -223,13 +227,15 @@ module ste_ingest (
       candidates <= 2'd0;
       install_held <= 1'b0;
       ins_ready <= 1'b0;
+      remove_clear <= 1'b0;
     end else begin
       if (push) begin
         port_in_message <= !ch_last;
       end
       candidates <= candidates_next;
       install_held <= install_held_next;
-      ins_ready <= core_ready && !install_held_next && candidates_next == 2'd0;
+      ins_ready <= core_ready && !install_held_next && candidates_next == 2'd0 && !remove_pending;
+      remove_clear <= !install_held_next && candidates_next == 2'd0;
     end
   end
 
diff --git a/rtl/ste_lookup.sv b/rtl/ste_lookup.sv
index d384294..e9583ec 100644
--- a/rtl/ste_lookup.sv
+++ b/rtl/ste_lookup.sv
@@ -10,6 +10,11 @@ module ste_lookup (
   output logic         lk_ready,
   input  logic [63:0]  lk_identity,
   input  logic [8:0]   lk_htag,
+  input  logic         remove_valid,
+  input  logic [39:0]  remove_identity,
+  output logic         remove_done,
+  output logic         remove_pending,
+  input  logic         remove_clear,
   output logic         lr_valid,
   output logic         lr_hit,
   output logic [1:0]   lr_where,
@@ -35,6 +40,13 @@ module ste_lookup (
   logic [255:0]   install_secret;
   logic [63:0]    install_word;
   logic           install_way;
+  logic           install_remove;
+
+  logic           remove_request;
+  logic           remove_busy;
+  logic           remove_wait;
+  logic           remove_take;
+  logic           operation_transfer;
 
   logic           lookup_transfer;
   logic           lookup_pending;
@@ -72,8 +84,22 @@ module ste_lookup (
     end
   end
 
-  // Take one install at a time: read the set, choose the way, write
+  // Take the remove request beside the table, one cycle after the registers
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      remove_request <= 1'b0;
+    end else begin
+      remove_request <= remove_valid;
+    end
+  end
+
+  // Take one install or remove at a time: read the set, choose the way, write.
+  // A remove waits until the ingest holds no lookup or install taken before it.
   assign install_transfer = ins_valid && ins_ready;
+  assign remove_wait = remove_request && !remove_busy;
+  assign remove_take = remove_wait && remove_clear && init_done && !install_transfer
+                    && (install_state == INSTALL_IDLE || install_state == INSTALL_WRITE);
+  assign operation_transfer = install_transfer || remove_take;
   assign install_read = install_state == INSTALL_READ && !lookup_issue;
   assign install_write = install_state == INSTALL_WRITE;
 
@@ -81,7 +107,7 @@ module ste_lookup (
     install_state_next = install_state;
     case (install_state)
       INSTALL_IDLE: begin
-        if (install_transfer) install_state_next = INSTALL_READ;
+        if (operation_transfer) install_state_next = INSTALL_READ;
       end
       INSTALL_READ: begin
         if (install_read) install_state_next = INSTALL_DECIDE;
@@ -90,7 +116,7 @@ module ste_lookup (
         install_state_next = INSTALL_WRITE;
       end
       default: begin
-        install_state_next = install_transfer ? INSTALL_READ : INSTALL_IDLE;
+        install_state_next = operation_transfer ? INSTALL_READ : INSTALL_IDLE;
       end
     endcase
   end
@@ -106,16 +132,37 @@ module ste_lookup (
     end
   end
 
+  // Answer the remove after its tag word is written
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      install_remove <= 1'b0;
+      remove_busy <= 1'b0;
+      remove_pending <= 1'b0;
+      remove_done <= 1'b0;
+    end else begin
+      if (operation_transfer) begin
+        install_remove <= remove_take;
+      end
+      if (remove_take) begin
+        remove_busy <= 1'b1;
+      end else if (!remove_request) begin
+        remove_busy <= 1'b0;
+      end
+      remove_pending <= remove_wait && !remove_take;
+      remove_done <= install_write && install_remove;
+    end
+  end
+
   ste_clock_gate u_install_gate (
     .clk_in      (clk),
-    .enable      (install_transfer),
+    .enable      (operation_transfer),
     .reset       (rst),
     .test_enable (scan_en),
     .clk_out     (install_clk)
   );
 
   always_ff @(posedge install_clk) begin
-    install_identity <= ins_data[296:256];
+    install_identity <= remove_take ? {1'b0, remove_identity} : ins_data[296:256];
     install_secret <= ins_data[255:0];
   end
 
@@ -149,10 +196,18 @@ module ste_lookup (
   // the simulator reads as offset 0, so the way 1 tag was lost there.
   logic [63:0] install_word_next;
 
+  // A remove clears the valid bit of each matching way and keeps the rest
   for (genvar way = 0; way < 2; way++) begin : g_install_word
-    assign install_word_next[32 * way +: 32] = install_way_next == way
-                                             ? {1'b1, install_identity[39:9]}
-                                             : install_tags[32 * way +: 32];
+    always_comb begin
+      if (install_remove) begin
+        install_word_next[32 * way +: 32] = {install_tags[32 * way + 31] && !install_match[way],
+                                             install_tags[32 * way +: 31]};
+      end else if (install_way_next == way) begin
+        install_word_next[32 * way +: 32] = {1'b1, install_identity[39:9]};
+      end else begin
+        install_word_next[32 * way +: 32] = install_tags[32 * way +: 32];
+      end
+    end
   end
 
   always_ff @(posedge clk) begin
@@ -172,7 +227,7 @@ module ste_lookup (
     end else begin
       if (lookup_transfer) begin
         lookup_pending <= 1'b1;
-        lookup_behind <= install_transfer || install_state == INSTALL_READ || install_state == INSTALL_DECIDE;
+        lookup_behind <= operation_transfer || install_state == INSTALL_READ || install_state == INSTALL_DECIDE;
       end else begin
         if (lookup_issue) lookup_pending <= 1'b0;
         if (install_write) lookup_behind <= 1'b0;
@@ -245,7 +300,7 @@ module ste_lookup (
     for (genvar way = 0; way < 2; way++) begin : g_way
       logic data_write;
 
-      assign data_write = install_write && install_identity[0] == bank && install_way == way;
+      assign data_write = install_write && !install_remove && install_identity[0] == bank && install_way == way;
 
       for (genvar half = 0; half < 2; half++) begin : g_half
         ste_sram_256x128 u_data (
diff --git a/rtl/ste_regs.sv b/rtl/ste_regs.sv
index a0922a1..3d02ee2 100644
--- a/rtl/ste_regs.sv
+++ b/rtl/ste_regs.sv
@@ -14,6 +14,9 @@ module ste_regs (
   output logic [5:0]   key_wr_slot,
   output logic         key_wr_set_valid,
   output logic [511:0] key_wr_data,
+  output logic         remove_valid,
+  output logic [39:0]  remove_identity,
+  input  logic         remove_done,
   input  logic         vd_fire,
   input  logic         vd_accept
 );
@@ -28,6 +31,8 @@ module ste_regs (
   logic        select_accepts;
   logic        select_stage;
   logic        select_commit;
+  logic        select_remove;
+  logic        select_remove_start;
   logic        known_address;
   logic [15:0] read_value;
 
@@ -36,7 +41,9 @@ module ste_regs (
   assign select_accepts = reg_addr == 16'h0011;
   assign select_stage = reg_addr[15:5] == 11'h008;
   assign select_commit = reg_addr == 16'h0120;
-  assign known_address = select_verdicts | select_accepts | select_stage | select_commit;
+  assign select_remove = reg_addr[15:2] == 14'h004c;
+  assign select_remove_start = reg_addr == 16'h0133;
+  assign known_address = select_verdicts | select_accepts | select_stage | select_commit | select_remove;
 
   // Count verdicts and accepts
   always_ff @(posedge clk) begin
@@ -77,6 +84,30 @@ module ste_regs (
     end
   end
 
+  // Hold the identity to remove, bits 39:32 at the lowest address
+  always_ff @(posedge clk) begin
+    if (reg_valid && reg_write && reg_addr == 16'h0130) begin
+      remove_identity[39:32] <= reg_wdata[7:0];
+    end
+    if (reg_valid && reg_write && reg_addr == 16'h0131) begin
+      remove_identity[31:16] <= reg_wdata;
+    end
+    if (reg_valid && reg_write && reg_addr == 16'h0132) begin
+      remove_identity[15:0] <= reg_wdata;
+    end
+  end
+
+  // Request the remove until the table has written the tag word
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      remove_valid <= 1'b0;
+    end else if (reg_valid && reg_write && select_remove_start) begin
+      remove_valid <= 1'b1;
+    end else if (remove_done) begin
+      remove_valid <= 1'b0;
+    end
+  end
+
   // Select read data
   always_comb begin
     read_value = 16'd0;
@@ -95,11 +126,14 @@ module ste_regs (
   end
 
   // Answer reads and plain writes at once, a commit once the slot is written
+  // and a remove once the tag word is written
   always_ff @(posedge clk) begin
     if (rst) begin
       reg_done <= 1'b0;
     end else begin
-      reg_done <= (reg_valid && !(reg_write && select_commit)) || (key_wr_valid && key_wr_ready);
+      reg_done <= (reg_valid && !(reg_write && (select_commit || select_remove_start)))
+               || (key_wr_valid && key_wr_ready)
+               || (remove_valid && remove_done);
     end
   end
 
diff --git a/rtl/ste_ring_node.sv b/rtl/ste_ring_node.sv
index 69263be..0598191 100644
--- a/rtl/ste_ring_node.sv
+++ b/rtl/ste_ring_node.sv
@@ -114,7 +114,8 @@ module ste_ring_node #(
   assign core_register = request_address == 16'h0010
                       || request_address == 16'h0011
                       || request_address[15:5] == 11'h008
-                      || request_address == 16'h0120;
+                      || request_address == 16'h0120
+                      || request_address[15:2] == 14'h004c;
 
   always_comb begin
     case (request_address[1:0])
