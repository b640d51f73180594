diff -ru a/rtl/lsq_axi_regs.sv b/rtl/lsq_axi_regs.sv
--- a/rtl/lsq_axi_regs.sv
+++ b/rtl/lsq_axi_regs.sv
@@ -34,7 +34,9 @@
   input  logic [31:0] overflows,
   input  logic [31:0] flushes,
   input  logic [31:0] load_hits,
-  input  logic [31:0] load_misses
+  input  logic [31:0] load_misses,
+  input  logic [31:0] operations,
+  input  logic [31:0] cycles
 );
 
   localparam logic [31:0] ID_VALUE = 32'h4C53_5101;
@@ -51,6 +53,8 @@
   localparam logic [9:0] REG_FLUSHES = 10'h007;
   localparam logic [9:0] REG_LOAD_HITS = 10'h008;
   localparam logic [9:0] REG_LOAD_MISSES = 10'h009;
+  localparam logic [9:0] REG_OPERATIONS = 10'h00A;
+  localparam logic [9:0] REG_CYCLES = 10'h00B;
 
   logic        write_ready;
   logic        write_now;
@@ -68,7 +72,7 @@
 
   always_comb begin
     case (write_word)
-      REG_ID, REG_CTRL, REG_CMD, REG_STATUS, REG_COMMITS, REG_VIOLATIONS, REG_OVERFLOWS, REG_FLUSHES, REG_LOAD_HITS, REG_LOAD_MISSES: write_error = 1'b0;
+      REG_ID, REG_CTRL, REG_CMD, REG_STATUS, REG_COMMITS, REG_VIOLATIONS, REG_OVERFLOWS, REG_FLUSHES, REG_LOAD_HITS, REG_LOAD_MISSES, REG_OPERATIONS, REG_CYCLES: write_error = 1'b0;
       default: write_error = 1'b1;
     endcase
   end
@@ -112,6 +116,8 @@
       REG_FLUSHES: read_data = flushes;
       REG_LOAD_HITS: read_data = load_hits;
       REG_LOAD_MISSES: read_data = load_misses;
+      REG_OPERATIONS: read_data = operations;
+      REG_CYCLES: read_data = cycles;
       default: begin
         read_data = 32'd0;
         read_error = 1'b1;
diff -ru a/rtl/lsq_ingress.sv b/rtl/lsq_ingress.sv
--- a/rtl/lsq_ingress.sv
+++ b/rtl/lsq_ingress.sv
@@ -16,6 +16,7 @@
   input  logic [7:0]  req_mask,
   input  logic [7:0]  req_token,
   input  logic [9:0]  req_hash,
+  output logic        accepted,
 
   // slot state of the next cycle
   input  logic [SLOTS-1:0] slot_active_next,
@@ -91,6 +92,13 @@
     end
   end
 
+  // operation accepted in the last cycle, for the OPERATIONS counter
+  // It is registered here, beside the port, so that req_valid gains one gate input next to its port
+  // buffer. The count is formed in the south of the spine from this register.
+  always_ff @(posedge clk) begin
+    accepted <= req_valid && req_ready;
+  end
+
   // age order: every later write is younger than an entry
   for (genvar j = 0; j < ENTRIES; j++) begin : g_age
     always_ff @(posedge clk) begin
diff -ru a/rtl/lsq_spine.sv b/rtl/lsq_spine.sv
--- a/rtl/lsq_spine.sv
+++ b/rtl/lsq_spine.sv
@@ -185,6 +185,9 @@
   logic [31:0] flushes;
   logic [31:0] load_hits;
   logic [31:0] load_misses;
+  logic [PORTS-1:0] accepted;
+  logic [31:0] operations;
+  logic [31:0] cycles;
 
   // reset synchronizers
   lsq_sync u_core_reset (
@@ -226,6 +229,7 @@
       .req_mask         (req_mask[p]),
       .req_token        (req_token[p]),
       .req_hash         (req_hash[p]),
+      .accepted         (accepted[p]),
       .slot_active_next (active_next),
       .offer            (offer[p]),
       .oldest           (oldest[p]),
@@ -400,6 +404,7 @@
     .count_flush          (count_flush),
     .slice_stat_hit       (slice_stat_hit),
     .slice_stat_miss      (slice_stat_miss),
+    .port_accepted        (accepted),
     .control              (control),
     .command              (command),
     .slice_cfg_pred_en    (slice_cfg_pred_en),
@@ -410,7 +415,9 @@
     .overflows            (overflows),
     .flushes              (flushes),
     .load_hits            (load_hits),
-    .load_misses          (load_misses)
+    .load_misses          (load_misses),
+    .operations           (operations),
+    .cycles               (cycles)
   );
 
   // AXI4-Lite registers
@@ -444,7 +451,9 @@
     .overflows       (overflows),
     .flushes         (flushes),
     .load_hits       (load_hits),
-    .load_misses     (load_misses)
+    .load_misses     (load_misses),
+    .operations      (operations),
+    .cycles          (cycles)
   );
 
 endmodule
diff -ru a/rtl/lsq_spine_counters.sv b/rtl/lsq_spine_counters.sv
--- a/rtl/lsq_spine_counters.sv
+++ b/rtl/lsq_spine_counters.sv
@@ -11,6 +11,7 @@
   input  logic        count_flush,
   input  logic [SLICES-1:0] slice_stat_hit,
   input  logic [SLICES-1:0] slice_stat_miss,
+  input  logic [PORTS-1:0]  port_accepted,
 
   // control from the AXI domain
   input  logic [1:0]  control,
@@ -27,7 +28,9 @@
   output logic [31:0] overflows,
   output logic [31:0] flushes,
   output logic [31:0] load_hits,
-  output logic [31:0] load_misses
+  output logic [31:0] load_misses,
+  output logic [31:0] operations,
+  output logic [31:0] cycles
 );
 
   logic        counted_commit;
@@ -40,8 +43,12 @@
   logic [1:0]  command_pulse;
   logic [2:0]  hit_count;
   logic [2:0]  miss_count;
+  logic [PORTS-1:0] accepted_seen;
+  logic [2:0]  accepted_count;
 
   // an AXI command lasts two core cycles, so only its first is taken
+  // command_seen leaves reset set, so that a command written in the last AXI cycle of a core reset,
+  // still held as the core leaves it, is taken as seen and has no effect.
   assign command_pulse = command & ~command_seen;
 
   always_comb begin
@@ -53,6 +60,13 @@
     end
   end
 
+  always_comb begin
+    accepted_count = '0;
+    for (int p = 0; p < PORTS; p++) begin
+      accepted_count = accepted_count + 3'(accepted_seen[p]);
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       counted_commit <= 1'b0;
@@ -61,13 +75,16 @@
       counted_flush <= 1'b0;
       stat_hit <= '0;
       stat_miss <= '0;
-      command_seen <= '0;
+      command_seen <= '1;
       commits <= '0;
       violations <= '0;
       overflows <= '0;
       flushes <= '0;
       load_hits <= '0;
       load_misses <= '0;
+      accepted_seen <= '0;
+      operations <= '0;
+      cycles <= '0;
     end else begin
       counted_commit <= count_commit;
       counted_violation <= count_violation;
@@ -76,6 +93,7 @@
       stat_hit <= slice_stat_hit;
       stat_miss <= slice_stat_miss;
       command_seen <= command;
+      accepted_seen <= port_accepted;
       if (command_pulse[1]) begin
         commits <= '0;
         violations <= '0;
@@ -83,6 +101,8 @@
         flushes <= '0;
         load_hits <= '0;
         load_misses <= '0;
+        operations <= '0;
+        cycles <= '0;
       end else begin
         commits <= commits + 32'(counted_commit);
         violations <= violations + 32'(counted_violation);
@@ -90,6 +110,8 @@
         flushes <= flushes + 32'(counted_flush);
         load_hits <= load_hits + 32'(hit_count);
         load_misses <= load_misses + 32'(miss_count);
+        operations <= operations + 32'(accepted_count);
+        cycles <= cycles + 32'd1;
       end
     end
   end
