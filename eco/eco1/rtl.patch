--- a/rtl/hsr_ingress.sv
+++ b/rtl/hsr_ingress.sv
@@ -9,6 +9,7 @@
 
   input  logic [3:0]       hit_valid,
   output logic [3:0]       hit_ready,
+  output logic [3:0]       hit_full,     // lane skid buffer full
   input  logic [127:0]     hit_key,
   input  logic [31:0]      hit_hint,
   input  logic [47:0]      hit_tid,
@@ -56,7 +57,8 @@
       .in_data   ({hit_key[32*lane+:32], hit_hint[8*lane+:8], hit_tid[12*lane+:12], hit_fold[lane]}),
       .out_valid (head_valid[lane]),
       .out_data  ({head_key[lane], head_hint[lane], head_tid[lane], head_fold[lane]}),
-      .out_pop   (pop[lane])
+      .out_pop   (pop[lane]),
+      .full      (hit_full[lane])
     );
   end
 
--- a/rtl/hsr_regs.sv
+++ b/rtl/hsr_regs.sv
@@ -19,6 +19,7 @@
 
   input  logic [3:0]      hit_valid,
   input  logic [3:0]      hit_ready,
+  input  logic [3:0]      hit_full,
   input  logic [3:0]      req_valid,
   input  logic [3:0][2:0] req_count,
   input  logic [3:0]      evt_full,
@@ -190,6 +191,7 @@
 
   // EVENT COUNTS
   // Each cycle's events are counted into a register first, so the adders start from local flops.
+  // A stall is a lane held off by its full skid buffer while ENABLE is set and no flush runs.
   logic [6:0][2:0] increment;   // records, appends, merges, full, timeout, evict, stall
   logic [3:0]      merged;
 
@@ -209,7 +211,7 @@
       increment[3] <= ones(evt_full);
       increment[4] <= ones(evt_timeout);
       increment[5] <= ones(evt_evict);
-      increment[6] <= 3'(|(hit_valid & ~hit_ready));
+      increment[6] <= 3'(enable & ~flush_busy & (|(hit_valid & ~hit_ready & hit_full)));
     end
   end
 
--- a/rtl/hsr_skid.sv
+++ b/rtl/hsr_skid.sv
@@ -10,7 +10,8 @@
   input  logic [WIDTH-1:0] in_data,
   output logic             out_valid,
   output logic [WIDTH-1:0] out_data,
-  input  logic             out_pop
+  input  logic             out_pop,
+  output logic             full        // both entries hold records
 );
 
   // The entries stay in place and two pointers move, so the late pop
@@ -27,6 +28,7 @@
   assign pop       = out_pop & out_valid;
   assign out_valid = |filled;
   assign out_data  = entry[read_pointer];
+  assign full      = &filled;
 
   // OCCUPANCY
   always_comb begin
--- a/rtl/hsr_spine.sv
+++ b/rtl/hsr_spine.sv
@@ -83,6 +83,7 @@
   logic [7:0]  seed_fold;
   logic        merge;
   logic        ingress_idle;
+  logic [3:0]  hit_full;
   logic        egress_empty;
   logic        wr_req;
   logic [5:0]  wr_addr;
@@ -113,6 +114,7 @@
     .merge      (merge),
     .hit_valid  (hit_valid),
     .hit_ready  (hit_ready),
+    .hit_full   (hit_full),
     .hit_key    (hit_key),
     .hit_hint   (hit_hint),
     .hit_tid    (hit_tid),
@@ -206,6 +208,7 @@
     .merge             (merge),
     .hit_valid         (hit_valid),
     .hit_ready         (hit_ready),
+    .hit_full          (hit_full),
     .req_valid         (req_valid),
     .req_count         (req_count),
     .evt_full          (evt_full),
