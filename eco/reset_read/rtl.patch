diff -ruN a/rtl/thp_coef.v b/rtl/thp_coef.v
--- a/rtl/thp_coef.v
+++ b/rtl/thp_coef.v
@@ -18,6 +18,7 @@
   input      [31:0]         acc_wdata,
   // verilator lint_on UNUSEDSIGNAL
   output reg [31:0]         acc_rdata,
+  output reg [31:0]         acc_reset_rdata,
   input                     step_valid,
   input      [3:0]          step_c1,
   input      [3:0]          step_c2,
@@ -723,4 +724,18 @@
     else
       acc_rdata <= read_value;
 
+  // Read data of every register while the core is in reset
+  integer reset_index;
+
+  always @(*) begin
+    acc_reset_rdata = 32'd0;
+    if (!acc_write) begin
+      if (acc_addr == ADDR_ID)
+        acc_reset_rdata = ID_VALUE;
+      for (reset_index = 0; reset_index < TAPS; reset_index = reset_index + 1)
+        if (acc_addr == {PAGE_DELAY, reset_index[3:0]})
+          acc_reset_rdata = {21'd0, DELAY_MIN};
+    end
+  end
+
 endmodule
diff -ruN a/rtl/thp_reg_cdc.v b/rtl/thp_reg_cdc.v
--- a/rtl/thp_reg_cdc.v
+++ b/rtl/thp_reg_cdc.v
@@ -16,7 +16,8 @@
   output            acc_write,
   output     [15:0] acc_addr,
   output     [31:0] acc_wdata,
-  input      [31:0] acc_rdata
+  input      [31:0] acc_rdata,
+  input      [31:0] acc_reset_rdata
 );
 
   wire request_seen;
@@ -50,15 +51,22 @@
   // after it until the request falls, so the register side finishes a held
   // access without the core taking it and accepts no request while the core
   // is in reset. A request that power-up or a scan shift left in the
-  // register domain is finished so and never carried out. The read data are
-  // kept through the reset. Clearing the acknowledge on the reset would
-  // leave a pulse shorter than a register clock period, which the register
-  // side can miss or replay.
+  // register domain is finished so and never carried out. Clearing the
+  // acknowledge on the reset would leave a pulse shorter than a register
+  // clock period, which the register side can miss or replay.
   always @(posedge clk)
     xfer_ack <= rst | (request_seen & (xfer_ack | reading));
 
+  // While the core is in reset, the read data follow the reset value of the
+  // held address, so that an access accepted before the port saw the reset
+  // completes with it. They are held while a request is seen with the
+  // acknowledge high, since an access carried out before the reset may
+  // still be reading them. The held address has one core clock period to
+  // reach them, a timing exception of its own.
   always @(posedge clk)
     if (reading)
       xfer_rdata <= acc_rdata;
+    else if (rst & ~(request_seen & xfer_ack))
+      xfer_rdata <= acc_reset_rdata;
 
 endmodule
diff -ruN a/rtl/thp_tributary.v b/rtl/thp_tributary.v
--- a/rtl/thp_tributary.v
+++ b/rtl/thp_tributary.v
@@ -81,6 +81,7 @@
   wire [15:0] acc_addr;
   wire [31:0] acc_wdata;
   wire [31:0] acc_rdata;
+  wire [31:0] acc_reset_rdata;
 
   thp_regs u_regs (
     .clk        (reg_clk),
@@ -112,7 +113,8 @@
     .acc_write  (acc_write),
     .acc_addr   (acc_addr),
     .acc_wdata  (acc_wdata),
-    .acc_rdata  (acc_rdata)
+    .acc_rdata  (acc_rdata),
+    .acc_reset_rdata (acc_reset_rdata)
   );
 
   // ==========================================================================
@@ -153,6 +155,7 @@
     .acc_addr           (acc_addr),
     .acc_wdata          (acc_wdata),
     .acc_rdata          (acc_rdata),
+    .acc_reset_rdata    (acc_reset_rdata),
     .step_valid         (step_valid),
     .step_c1            (step_c1),
     .step_c2            (step_c2),
