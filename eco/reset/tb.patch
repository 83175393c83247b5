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
@@ -704,6 +709,8 @@
   bit           held_errors       = 1'b0;
   int           raise_applied     = 0;
   bit           raise_in_core_reset = 1'b0;
+  bit           raise_idle        = 1'b0;
+  int           last_ack_cycle    = -100;
   int           late_acks         = 0;
 
   bit           request_done      [REQUESTS];
@@ -734,9 +741,33 @@
     end
   end
 
+  // ==========================================================================
+  // Port view of a core reset
+  // ==========================================================================
+
+  // Times from the fall of core_rst_n. The core reset starts at the second
+  // or third core edge, the held acknowledge rises one edge later and the
+  // port's synchronizer passes it in two or three reg_clk edges. Each bound
+  // carries one core period of margin.
+  function automatic real port_blind_until(real start);
+    return start + core_period + 4.0 * reg_half;
+  endfunction
+
+  function automatic real port_sees_from(real start);
+    return start + 5.0 * core_period + 6.0 * reg_half;
+  endfunction
+
+  // Latest acknowledge of an access that the reset completes
+  function automatic real held_ack_until(real start);
+    return port_sees_from(start) + 4.0 * reg_half;
+  endfunction
+
   function automatic void finish_request(bit cancelled);
     int id;
     bit disturbed;
+    bit met_reset;
+    bit held;
+    real accepted;
     int taken;
     string text;
     id = current.id % REQUESTS;
@@ -755,12 +786,38 @@
 
     request_acks[id]++;
     request_rdata[id] = reg_rdata;
+
+    // A request raised before the register domain was ever reset can take
+    // the acknowledge of an access that power-up left there, with read data
+    // that are not defined. It is never carried out.
+    if (current.before_reset) return;
+
+    // An access that met a core reset and was acknowledged within the held
+    // window was never carried out after the reset, and its read data are
+    // not defined. One acknowledged later was carried out after the reset.
+    met_reset = disturbed || raise_in_core_reset;
+    held      = met_reset && $realtime <= held_ack_until(core_assert_time);
+    accepted  = raise_time + reg_half;
+    if (held) begin
+      check(accepted <= port_sees_from(core_assert_time), "reset",
+            $sformatf("access to 0x%04h accepted %0.1f ns into a core reset was acknowledged in it",
+                      current.address, accepted - core_assert_time));
+      return;
+    end
+    if (met_reset) begin
+      check(core_rst_n === 1'b1 && core_release_time > core_assert_time, "reset",
+            $sformatf("access to 0x%04h acknowledged before the core reset ended", current.address));
+      check(!raise_idle || accepted > port_blind_until(core_assert_time), "reset",
+            $sformatf("access to 0x%04h accepted %0.1f ns from a core reset was carried out after it",
+                      current.address, accepted - core_assert_time));
+    end
+
     if (current.write) begin
       check(reg_rdata === 32'h0, "protocol",
             $sformatf("write of 0x%04h acknowledged with reg_rdata 0x%08h", current.address, reg_rdata));
-      if (!disturbed && current.address == ADDR_COMMIT) finish_commit(id);
-      else if (!disturbed) model.write(current.address, current.data);
-    end else if (current.check_read && !disturbed) begin
+      if (current.address == ADDR_COMMIT) finish_commit(id);
+      else model.write(current.address, current.data);
+    end else if (current.check_read) begin
       add_window_value(model.read(current.address));
       text = "";
       foreach (window_values[i]) text = {text, $sformatf(" 0x%08h", window_values[i])};
@@ -770,7 +827,7 @@
 
     // access time, only when neither reset has been near the access
     taken = reg_cycle - (raise_cycle + 1);
-    if (!disturbed && !current.in_reset && !raise_in_core_reset && raise_time > core_release_time + 8.0 * core_period &&
+    if (!met_reset && !current.in_reset && raise_time > core_release_time + 8.0 * core_period &&
         raise_cycle > reg_release_cycle + 3 && reg_assert_cycle < raise_cycle) begin
       check(taken <= ACCESS_LIMIT, "protocol",
             $sformatf("access to 0x%04h took %0d reg_clk cycles from acceptance", current.address, taken));
@@ -826,6 +883,8 @@
     request_armed_at_raise[current.id % REQUESTS] = model.armed;
     raise_applied       = model.applied;
     raise_in_core_reset = core_rst_n !== 1'b1;
+    raise_idle = port_state == PORT_IDLE && !reg_low && reg_cycle > last_ack_cycle + 8 &&
+                 reg_cycle > reg_release_cycle + 8;
     reg_req   = 1'b1;
     reg_write = current.write;
     reg_addr  = 16'(current.address);
@@ -865,7 +924,8 @@
     reg_cycle++;
 
     // monitor
-    if (!monitor_on && reg_cycle >= 5 && !reg_low) begin
+    if (!monitor_on && reg_cycle >= 5 &&
+        (core_reset_first ? reg_reset_count > 0 && reg_cycle > reg_assert_cycle + 2 : !reg_low)) begin
       monitor_on = 1'b1;
       last_rdata = reg_rdata;
     end
@@ -894,6 +954,7 @@
       end
     end
     previous_ack = reg_ack === 1'b1;
+    if (previous_ack) last_ack_cycle = reg_cycle;
     if (rdata_may_clear && !reg_low && reg_cycle > reg_release_cycle + 4) rdata_may_clear = 1'b0;
 
     // acknowledge
@@ -910,6 +971,10 @@
     end
 
     // register reset pin
+    if (reg_reset_due && core_rst_n === 1'b1) begin
+      reg_reset_due = 1'b0;
+      reg_reset_at  = reg_cycle;
+    end
     if (reg_reset_at == reg_cycle) begin
       reg_reset_at = -1;
       assert_reg_reset();
@@ -957,6 +1022,7 @@
     request.ahead            = -1;
     request.resolve          = 1'b0;
     request.expect_late      = 1'b0;
+    request.before_reset     = 1'b0;
     request_done[next_id % REQUESTS]      = 1'b0;
     request_cancelled[next_id % REQUESTS] = 1'b0;
     request_acks[next_id % REQUESTS]      = 0;
@@ -1123,6 +1189,56 @@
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
 
@@ -1949,6 +2065,16 @@
     wait_request(id);
   endtask
 
+  // Waits until the port must see the core reset that started last
+  task automatic wait_port_sees_reset();
+    while ($realtime <= port_sees_from(core_assert_time)) @(posedge core_clk);
+  endtask
+
+  // Waits until the port has dropped its last access
+  task automatic wait_port_idle();
+    repeat (10) @(posedge reg_clk);
+  endtask
+
   task automatic test_core_resets();
     int duration;
     int id;
@@ -1957,6 +2083,13 @@
     int low;
     int high;
     int n;
+    int blind_count;
+    int seen_count;
+    int either_count;
+    bit waited;
+    real start;
+    real accepted;
+    string what;
     logic [31:0] data;
 
     configure_traffic();
@@ -1976,11 +2109,14 @@
     wait_count(n + 110);
     check(model.count >= 170 && latency > 0, "reset", "traffic after the core reset");
 
-    // core reset at every core cycle offset of one write (design review finding L5)
+    // Core reset at every core cycle offset of one write (design review
+    // finding L5). The port is idle at the request, so the write is accepted
+    // before the reset and never survives it.
     error_mode = ERRORS_OFF;
     measure_access(duration);
     for (int k = 0; k <= duration + 10; k++) begin
       value = (k % 2 != 0) ? 32'h0000_0301 : 32'h0000_0C01;
+      wait_port_idle();
       n = core_reset_count;
       id = issue(1'b1, ADDR_CONTROL, value, -1, k);
       while (core_reset_count == n) @(posedge core_clk);
@@ -1994,21 +2130,67 @@
       if (core_assert_time > request_ack_time[id % REQUESTS]) begin
         check(data == 0, "reset", $sformatf("offset %0d: CONTROL 0x%08h, reset after the acknowledge must clear it", k, data));
       end else begin
-        check(data == 0 || data == value, "reset",
-              $sformatf("offset %0d: CONTROL 0x%08h, expected 0 or 0x%08h", k, data, value));
+        check(data == 0, "reset",
+              $sformatf("offset %0d: CONTROL 0x%08h, a write met by the core reset must not survive it", k, data));
+      end
+      model.write(ADDR_CONTROL, data);
+    end
+
+    // A write raised at every core cycle offset into a core reset. One that
+    // the port accepted before it could see the reset is acknowledged and
+    // not carried out. One accepted once the port must see the reset waits
+    // for its end and is carried out. Between the two either is legal.
+    blind_count  = 0;
+    seen_count   = 0;
+    either_count = 0;
+    for (int k = 0; k <= 28; k++) begin
+      value = (k % 2 != 0) ? 32'h0000_0301 : 32'h0000_0C01;
+      wait_port_idle();
+      n = core_reset_count;
+      core_reset_length    = CORE_RESET_MIN;
+      core_reset_countdown = 0;
+      while (core_reset_count == n) @(posedge core_clk);
+      start = core_assert_time;
+      core_wait(k);
+      id = issue(1'b1, ADDR_CONTROL, value);
+      wait_request(id);
+      while (core_low || core_rst_n !== 1'b1) @(posedge core_clk);
+      read_id = issue(1'b0, ADDR_CONTROL, 0, -1, -1, 1'b0, 1'b0, 1'b0);
+      wait_request(read_id);
+      data     = request_rdata[read_id % REQUESTS];
+      accepted = request_raise_time[id % REQUESTS] + reg_half;
+      waited   = request_ack_time[id % REQUESTS] > core_release_time;
+      what     = $sformatf("write accepted %0.1f ns into a core reset, acknowledged %0s it", accepted - start,
+                           waited ? "after" : "in");
+      check(request_acks[id % REQUESTS] == 1, "reset",
+            $sformatf("%s: %0d reg_ack", what, request_acks[id % REQUESTS]));
+      if (accepted <= port_blind_until(start)) begin
+        blind_count++;
+        check(!waited && data == 0, "reset", $sformatf("%s: CONTROL 0x%08h, expected 0", what, data));
+      end else if (accepted > port_sees_from(start)) begin
+        seen_count++;
+        check(waited && data == value, "reset", $sformatf("%s: CONTROL 0x%08h, expected 0x%08h", what, data, value));
+      end else begin
+        either_count++;
+        check(waited ? data == value : data == 0, "reset", $sformatf("%s: CONTROL 0x%08h", what, data));
       end
       model.write(ADDR_CONTROL, data);
     end
+    $display("INFO writes into a core reset: %0d before the port could see it, %0d after it must, %0d between",
+             blind_count, seen_count, either_count);
+    check(blind_count > 0 && seen_count > 0, "bench", "writes into a core reset did not cover both sides of the port's view");
 
-    // a write raised while the core is in reset, carried out after it
+    // a write raised once the port sees the core reset, carried out after it
     n = core_reset_count;
     core_reset_length    = CORE_RESET_MIN;
     core_reset_countdown = 0;
     while (core_reset_count == n) @(posedge core_clk);
-    core_wait(8);
+    wait_port_sees_reset();
     id = issue(1'b1, ADDR_CONTROL, 32'h0000_0301);
     wait_request(id);
     while (core_low) @(posedge core_clk);
+    check(request_ack_time[id % REQUESTS] > core_release_time, "reset",
+          "CONTROL write raised once the port saw the core reset acknowledged in it");
     expect_register(ADDR_CONTROL, 32'h0000_0301, "reset", "CONTROL written while the core was in reset");
 
     // a block and an access in the first cycle after the reset
@@ -2030,7 +2212,7 @@
       core_reset_length    = CORE_RESET_MIN;
       core_reset_countdown = 0;
       while (core_reset_count == n) @(posedge core_clk);
-      core_wait(4);
+      wait_port_sees_reset();
       id = issue(1'b1, ADDR_C1, -20 - 10 * k);
       id = issue_commit(FIXED_BLOCK);
       while (core_low) @(posedge core_clk);
@@ -2274,6 +2456,7 @@
   task automatic test_region();
     int none   [];
     int spread [] = '{448, 448, 700, 1000};
+    int words;
     logic [31:0] data;
 
     expect_register(ADDR_ID, 32'h5448_0101, "region", "ID");
@@ -2287,8 +2470,18 @@
     commit_fields(124, 0, none, none);
     write_register(ADDR_CONTROL, 1);
     expect_register(ADDR_STATUS, 32'h4, "region", "STATUS with C1 at 124");
+    // A lane whose lagged sample is zero gives no step, so a word can step
+    // C1 by less than four. Single words follow 64 until the model has C1
+    // at 125.
     push(-1, 1'b1, 64);
-    expect_register(ADDR_C1, 125, "region", "C1 after 64 steps up from 124");
+    words = 64;
+    while (words < 80 && model.c1_value() < 125) begin
+      push(-1, 1'b1, 1);
+      words++;
+    end
+    $display("INFO C1 at 125 after %0d words", words);
+    check(model.c1_value() == 125, "bench", $sformatf("C1 accumulator %0d after %0d words up", model.c1_acc, words));
+    expect_register(ADDR_C1, 125, "region", "C1 after the steps up from 124");
     expect_register(ADDR_STATUS, 32'h14, "region", "STATUS with C1 at 125");
     push(-1, 1'b1, 150);
     expect_register(ADDR_C1, 125, "region", "C1 held at the edge");
@@ -2542,6 +2735,7 @@
     void'($value$plusargs("send_edge=%d", send_edge));
     void'($value$plusargs("late_release=%d", late_percent));
     request_in_reset = $test$plusargs("request_in_reset");
+    core_reset_first = $test$plusargs("core_reset_first");
     random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
     if (random_state == 0) random_state = 1;
     $display("INFO test %s, seed %0d, reg_clk phase step %0d", test_name, seed, phase_step);
@@ -2557,7 +2751,9 @@
       end
     join_none
 
+    if (core_reset_first) power_up_core_first();
     start_up();
+    if (core_reset_first && taps >= MIN_TAPS) core_first_traffic();
     if (taps >= MIN_TAPS) begin
       run_test(test_name);
       if (then_name != "") begin
