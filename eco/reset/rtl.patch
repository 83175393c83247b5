diff -ruN a/rtl/thp_reg_cdc.v b/rtl/thp_reg_cdc.v
--- a/rtl/thp_reg_cdc.v
+++ b/rtl/thp_reg_cdc.v
@@ -46,11 +46,16 @@
   // Acknowledge
   // ==========================================================================
 
-  // The acknowledge and its read data are kept through a core reset until the
-  // request falls. Clearing them on the reset would leave a pulse shorter than
-  // a register clock period, which the register side can miss or replay.
+  // The acknowledge is high in every cycle of a core reset and stays high
+  // after it until the request falls, so the register side finishes a held
+  // access without the core taking it and accepts no request while the core
+  // is in reset. A request that power-up or a scan shift left in the
+  // register domain is finished so and never carried out. The read data are
+  // kept through the reset. Clearing the acknowledge on the reset would
+  // leave a pulse shorter than a register clock period, which the register
+  // side can miss or replay.
   always @(posedge clk)
-    xfer_ack <= request_seen & (xfer_ack | reading);
+    xfer_ack <= rst | (request_seen & (xfer_ack | reading));
 
   always @(posedge clk)
     if (reading)
diff -ruN a/rtl/thp_regs.v b/rtl/thp_regs.v
--- a/rtl/thp_regs.v
+++ b/rtl/thp_regs.v
@@ -33,7 +33,9 @@
   // ==========================================================================
 
   // A request waits until the core has dropped its acknowledge, which also
-  // covers an access withdrawn by a register reset.
+  // covers an access withdrawn by a register reset. The core holds its
+  // acknowledge high while it is in reset, so a held access completes then
+  // without being carried out, and no request is accepted.
   wire accept   = ~rst & reg_req & ~xfer_req & ~reg_ack & ~ack_seen;
   wire complete = xfer_req & ack_seen;
 
