diff -ruN a/tb/thp_tributary_tb.sv b/tb/thp_tributary_tb.sv
--- a/tb/thp_tributary_tb.sv
+++ b/tb/thp_tributary_tb.sv
@@ -2249,6 +2249,167 @@
   endtask
 
   // ==========================================================================
+  // Test: register accesses that meet a core reset
+  // ==========================================================================
+
+  // core reset length (core cycles) and offsets of its fall (half ns)
+  localparam int READ_RESET_LENGTH = 60;
+  localparam int READ_OFFSET_FIRST = -40;
+  localparam int READ_OFFSET_LAST  = 32;
+
+  int reset_access_completed = 0;
+  int reset_access_held      = 0;
+  int reset_access_waited    = 0;
+
+  // Raises one access on an idle port and lets core_rst_n fall offset ns
+  // before the edge that accepts it, or after that edge for a negative
+  // offset. The reset is asserted from here rather than by the countdown,
+  // since the countdown can only place the fall on a core clock edge.
+  task automatic access_across_reset(bit write, int address, int data, real offset, output int id);
+    int  lead;
+    real issue_delay;
+    real fall_delay;
+
+    @(posedge reg_clk);
+    lead = 1;
+    while (2.0 * reg_half * lead < offset) lead++;
+    issue_delay = 2.0 * reg_half * (lead - 1) + 0.5 * reg_half;
+    fall_delay  = 2.0 * reg_half * lead - offset;
+    core_reset_length = READ_RESET_LENGTH;
+    if (fall_delay < issue_delay) begin
+      #(fall_delay) assert_core_reset();
+      #(issue_delay - fall_delay) id = issue(write, address, data, -1, -1, 1'b0, 1'b0, 1'b0);
+    end else begin
+      #(issue_delay) id = issue(write, address, data, -1, -1, 1'b0, 1'b0, 1'b0);
+      #(fall_delay - issue_delay) assert_core_reset();
+    end
+
+    wait_request(id);
+    while (core_low || core_rst_n !== 1'b1) @(posedge core_clk);
+    wait_port_idle();
+  endtask
+
+  // A read returns the register's value before the reset or its reset
+  // value: the first if acknowledged before core_rst_n fell, the second if
+  // it waited for the end of the reset. A write is acknowledged with zero
+  // and takes effect only if it waited.
+  task automatic reset_access(bit write, int address, int data, logic [31:0] prior, logic [31:0] reset_value,
+                              real offset);
+    int          id;
+    bit          completed;
+    bit          waited;
+    real         start;
+    real         accepted;
+    logic [31:0] data_read;
+    logic [31:0] kept;
+    string       what;
+
+    if (write) begin
+      check(last_rdata !== 32'h0, "bench", $sformatf("reg_rdata 0 before the write of 0x%04h", address));
+    end else begin
+      check(last_rdata !== prior && last_rdata !== reset_value, "bench",
+            $sformatf("reg_rdata 0x%08h before the read of 0x%04h is one that it may return", last_rdata, address));
+    end
+
+    access_across_reset(write, address, data, offset, id);
+    start     = core_assert_time;
+    accepted  = request_raise_time[id % REQUESTS] + reg_half;
+    completed = request_ack_time[id % REQUESTS] < start;
+    waited    = request_ack_time[id % REQUESTS] > core_release_time;
+    data_read = request_rdata[id % REQUESTS];
+    what      = $sformatf("%s of 0x%04h accepted %0.1f ns after core_rst_n fell, acknowledged %0s the reset",
+                          write ? "write" : "read", address, accepted - start,
+                          completed ? "before" : waited ? "after" : "in");
+    if (completed)   reset_access_completed++;
+    else if (waited) reset_access_waited++;
+    else             reset_access_held++;
+
+    check(request_acks[id % REQUESTS] == 1, "reset_read",
+          $sformatf("%s: %0d reg_ack", what, request_acks[id % REQUESTS]));
+    if (accepted <= port_blind_until(start))
+      check(!waited, "reset_read", $sformatf("%s: accepted before the port could see the reset", what));
+    if (accepted > port_sees_from(start))
+      check(waited, "reset_read", $sformatf("%s: raised once the port must see the reset", what));
+
+    if (write) begin
+      check(data_read === 32'h0, "reset_read", $sformatf("%s: reg_rdata 0x%08h, expected 0", what, data_read));
+    end else if (completed) begin
+      check(data_read === prior, "reset_read",
+            $sformatf("%s: reg_rdata 0x%08h, expected 0x%08h", what, data_read, prior));
+    end else if (waited) begin
+      check(data_read === reset_value, "reset_read",
+            $sformatf("%s: reg_rdata 0x%08h, expected 0x%08h", what, data_read, reset_value));
+    end else if (prior === reset_value) begin
+      check(data_read === prior, "reset_read",
+            $sformatf("%s: reg_rdata 0x%08h, expected 0x%08h", what, data_read, prior));
+    end else begin
+      check(data_read === prior || data_read === reset_value, "reset_read",
+            $sformatf("%s: reg_rdata 0x%08h, expected 0x%08h or 0x%08h", what, data_read, prior, reset_value));
+    end
+
+    kept = write && waited ? 32'(data) : reset_value;
+    expect_register(address, kept, "reset_read", $sformatf("0x%04h after a %s", address, what));
+  endtask
+
+  task automatic test_reset_reads();
+    int   block;
+    int   index;
+    int   tap;
+    int   value;
+    int   delay;
+    real  offset;
+
+    error_mode  = ERRORS_OFF;
+    symbol_mode = SYMBOLS_OFF;
+    core_wait(16);
+
+    index = 0;
+    for (int step = READ_OFFSET_FIRST; step <= READ_OFFSET_LAST; step++) begin
+      offset = 0.5 * step;
+
+      // CONTROL read after an ID read
+      write_register(ADDR_CONTROL, 32'h0000_0101);
+      expect_register(ADDR_CONTROL, 32'h0000_0101, "reset_read", "CONTROL before a core reset");
+      expect_register(ADDR_ID, ID_VALUE, "reset_read", "ID before a core reset");
+      reset_access(1'b0, ADDR_CONTROL, 0, 32'h0000_0101, 32'h0, offset);
+
+      // CONTROL write after an ID read
+      value = (index % 2 != 0) ? 32'h0000_0301 : 32'h0000_0C01;
+      write_register(ADDR_CONTROL, 32'h0000_0101);
+      expect_register(ADDR_CONTROL, 32'h0000_0101, "reset_read", "CONTROL before a core reset");
+      expect_register(ADDR_ID, ID_VALUE, "reset_read", "ID before a core reset");
+      reset_access(1'b1, ADDR_CONTROL, value, 32'h0000_0101, 32'h0, offset);
+
+      // ID read after a CONTROL read
+      write_register(ADDR_CONTROL, 32'h0000_0101);
+      expect_register(ADDR_CONTROL, 32'h0000_0101, "reset_read", "CONTROL before a core reset");
+      reset_access(1'b0, ADDR_ID, 0, ID_VALUE, ID_VALUE, offset);
+
+      // D_t read after an ID read. A written delay applies only at a
+      // commit, which needs blocks, so symbols run until it has applied and
+      // are drained before the reset.
+      tap   = index % taps;
+      delay = 600 + 16 * index;
+      write_register(ADDR_DELAY + tap, delay);
+      commit_ahead(block);
+      symbol_mode = SYMBOLS_RANDOM;
+      wait_count(block + 4);
+      drain();
+      expect_register(ADDR_DELAY + tap, delay, "reset_read", $sformatf("D_%0d before a core reset", tap));
+      expect_register(ADDR_ID, ID_VALUE, "reset_read", "ID before a core reset");
+      reset_access(1'b0, ADDR_DELAY + tap, 0, delay, DELAY_MIN, offset);
+
+      index++;
+    end
+
+    $display("INFO accesses across a core reset: %0d offsets from %0.1f to %0.1f ns, %0d acknowledged before it, %0d in it, %0d after it",
+             index, 0.5 * READ_OFFSET_FIRST, 0.5 * READ_OFFSET_LAST,
+             reset_access_completed, reset_access_held, reset_access_waited);
+    check(reset_access_completed > 0 && reset_access_held > 0 && reset_access_waited > 0, "bench",
+          "accesses across a core reset did not cover before, in and after it");
+  endtask
+
+  // ==========================================================================
   // Test: register resets and both resets together
   // ==========================================================================
 
@@ -2707,6 +2868,7 @@
       "settle":      test_settle();
       "core_resets": test_core_resets();
       "reg_resets":  test_reg_resets();
+      "reset_reads": test_reset_reads();
       "gaps":        test_gaps();
       "vectors":     test_vectors();
       "region":      test_region();
@@ -2742,7 +2904,7 @@
 
     // watchdog, about three times the longest test
     void'($value$plusargs("period_ns=%f", core_period));
-    limit = test_name == "commits" ? 150000.0 : 60000.0;
+    limit = test_name == "commits" || test_name == "reset_reads" ? 150000.0 : 60000.0;
     fork
       begin
         #(limit);
