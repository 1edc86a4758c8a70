--- a/rtl/hsr_spine.sv
+++ b/rtl/hsr_spine.sv
@@ -94,6 +94,7 @@
   logic [5:0]  rd_addr;
   logic        rd_ack;
   logic [31:0] rd_data;
+  logic        timeout_en_written;   // CONTROL.TIMEOUT_EN as written
 
   // RESETS
   hsr_reset u_reset (
@@ -217,12 +218,16 @@
     .sts_idle          (sts_idle),
     .ingress_idle      (ingress_idle),
     .egress_empty      (egress_empty),
-    .cfg_timeout_en    (cfg_timeout_en),
+    .cfg_timeout_en    (timeout_en_written),
     .cfg_timeout_limit (cfg_timeout_limit),
     .cfg_tick          (cfg_tick),
     .cfg_flush         (cfg_flush)
   );
 
+  // TIMEOUT ENABLE
+  // A LIMIT of 0 turns timeouts off. CONTROL still reads TIMEOUT_EN as written.
+  assign cfg_timeout_en = timeout_en_written & (|cfg_timeout_limit);
+
   // TEST
   assign scan_out = '0;
 
