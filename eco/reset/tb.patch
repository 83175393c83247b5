diff -ruN a/tb/thp_tributary_tb.sv b/tb/thp_tributary_tb.sv
--- a/tb/thp_tributary_tb.sv
+++ b/tb/thp_tributary_tb.sv
@@ -78,9 +78,12 @@
   // that resolves one edge late, one core cycle later (+late_release, in
   // percent); the send rule is counted from the nominal time in both cases.
   // +request_in_reset makes the register master break its reset rule.
+  // +core_reset_first starts with reg_rst_n high, so that the core reset
+  // ends before the register reset acts (power_up_core_first).
   int    send_edge        = 5;
   int    late_percent     = 50;
   bit    request_in_reset = 1'b0;
+  bit    core_reset_first = 1'b0;
 
   string test_name   = "workload";
   string then_name   = "";
@@ -678,6 +681,7 @@
     int ahead;
     bit resolve;
     bit expect_late;
+    bit before_reset;
   } request_t;
 
   typedef enum int {PORT_IDLE, PORT_WAIT, PORT_HOLD} port_state_t;
@@ -697,6 +701,7 @@
   int           reg_release_cycle = 0;
   int           reg_reset_count   = 0;
   int           cancelled_id      = -1;
+  bit           reg_reset_due     = 1'b0;
   bit           previous_ack      = 1'b0;
   logic [31:0]  last_rdata        = '0;
   bit           rdata_may_clear   = 1'b1;
@@ -755,6 +760,12 @@
 
     request_acks[id]++;
     request_rdata[id] = reg_rdata;
+
+    // A request raised before the register domain was ever reset can take
+    // the acknowledge of an access that power-up left there, with read data
+    // that are not defined. It is never carried out.
+    if (current.before_reset) return;
+
     if (current.write) begin
       check(reg_rdata === 32'h0, "protocol",
             $sformatf("write of 0x%04h acknowledged with reg_rdata 0x%08h", current.address, reg_rdata));
@@ -865,7 +876,8 @@
     reg_cycle++;
 
     // monitor
-    if (!monitor_on && reg_cycle >= 5 && !reg_low) begin
+    if (!monitor_on && reg_cycle >= 5 &&
+        (core_reset_first ? reg_reset_count > 0 && reg_cycle > reg_assert_cycle + 2 : !reg_low)) begin
       monitor_on = 1'b1;
       last_rdata = reg_rdata;
     end
@@ -910,6 +922,10 @@
     end
 
     // register reset pin
+    if (reg_reset_due && core_rst_n === 1'b1) begin
+      reg_reset_due = 1'b0;
+      reg_reset_at  = reg_cycle;
+    end
     if (reg_reset_at == reg_cycle) begin
       reg_reset_at = -1;
       assert_reg_reset();
@@ -957,6 +973,7 @@
     request.ahead            = -1;
     request.resolve          = 1'b0;
     request.expect_late      = 1'b0;
+    request.before_reset     = 1'b0;
     request_done[next_id % REQUESTS]      = 1'b0;
     request_cancelled[next_id % REQUESTS] = 1'b0;
     request_acks[next_id % REQUESTS]      = 0;
@@ -1123,6 +1140,56 @@
   endtask
 
   // ==========================================================================
+  // Power-up with the core reset ending first
+  // ==========================================================================
+
+  // reg_rst_n is high from time zero, so the register domain keeps its
+  // power-up state through the core reset. The CONTROL write raised in the
+  // core reset may take the acknowledge of an access left there, or be
+  // cancelled, and is never carried out. The register reset is asserted at
+  // the first falling edge of reg_clk after core_rst_n rises, before the
+  // port could accept the write, and the master drops reg_req with it.
+  task automatic power_up_core_first();
+    int id;
+    reg_rst_n     = 1'b1;
+    reg_low       = 1'b0;
+    reg_reset_due = 1'b1;
+    while (reg_cycle < 2) @(posedge reg_clk);
+
+    id = issue(1'b1, ADDR_CONTROL, 32'h0000_0F01);
+    request_queue[$].before_reset = 1'b1;
+    wait_request(id);
+    check(request_raise_time[id % REQUESTS] < core_release_time, "bench", "CONTROL write not raised in the core reset");
+    check(request_acks[id % REQUESTS] <= 1, "reset", "CONTROL write raised in the core reset acknowledged twice");
+    $display("INFO CONTROL write raised in the core reset %0s", request_cancelled[id % REQUESTS] ? "cancelled" : "acknowledged");
+    while (reg_reset_count == 0 || reg_low) @(posedge reg_clk);
+  endtask
+
+  // Traffic with adaptation off, then every register at its reset value
+  task automatic core_first_traffic();
+    string what;
+    what = "after the core reset ended first";
+    standard_channel(-30, 12, 4, 1000);
+    symbol_mode = SYMBOLS_RANDOM;
+    core_wait(2000);
+    drain();
+
+    expect_register(ADDR_ID, ID_VALUE, "reset", {"ID ", what});
+    expect_register(ADDR_CONTROL, 0, "reset", {"CONTROL ", what});
+    expect_register(ADDR_ERR_DELAY, 0, "reset", {"ERR_DELAY ", what});
+    expect_register(ADDR_STATUS, 32'h4, "reset", {"STATUS ", what});
+    expect_register(ADDR_COMMIT, 0, "reset", {"COMMIT ", what});
+    check_register(ADDR_BLOCK_COUNT);
+    expect_register(ADDR_C1, 0, "reset", {"C1 ", what});
+    expect_register(ADDR_C2, 0, "reset", {"C2 ", what});
+    for (int t = 0; t < taps; t++) begin
+      expect_register(ADDR_REFL + t, 0, "reset", $sformatf("R_%0d %s", t, what));
+      expect_register(ADDR_DELAY + t, DELAY_MIN, "reset", $sformatf("D_%0d %s", t, what));
+    end
+    fresh_start();
+  endtask
+
+  // ==========================================================================
   // Test: workload
   // ==========================================================================
 
@@ -2542,6 +2609,7 @@
     void'($value$plusargs("send_edge=%d", send_edge));
     void'($value$plusargs("late_release=%d", late_percent));
     request_in_reset = $test$plusargs("request_in_reset");
+    core_reset_first = $test$plusargs("core_reset_first");
     random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
     if (random_state == 0) random_state = 1;
     $display("INFO test %s, seed %0d, reg_clk phase step %0d", test_name, seed, phase_step);
@@ -2557,7 +2625,9 @@
       end
     join_none
 
+    if (core_reset_first) power_up_core_first();
     start_up();
+    if (core_reset_first && taps >= MIN_TAPS) core_first_traffic();
     if (taps >= MIN_TAPS) begin
       run_test(test_name);
       if (then_name != "") begin
