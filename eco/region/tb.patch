--- a/tb/thp_reference.sv
+++ b/tb/thp_reference.sv
@@ -16,7 +16,7 @@
   localparam int FILL       = 64;
   localparam int DELAY_MIN  = 448;
   localparam int DELAY_MAX  = 1984;
-  localparam int ID_VALUE   = 32'h5448_0001;
+  localparam int ID_VALUE   = 32'h5448_0101;
   localparam int COUNT_MASK = 'hFFFF;
   localparam int HORIZON    = 32768;
 
@@ -25,6 +25,10 @@
   localparam int DENSE_BITS = 17;
   localparam int REFL_BITS  = 13;
 
+  // Supported region
+  localparam int DENSE_EDGE = 125;
+  localparam int REFL_EDGE  = 16;
+
   // Register addresses
   localparam int ADDR_ID          = 'h0000;
   localparam int ADDR_CONTROL     = 'h0001;
@@ -64,6 +68,15 @@
     return value >= 0 ? 1 : -1;
   endfunction
 
+  function automatic int magnitude(int value);
+    return value < 0 ? -value : value;
+  endfunction
+
+  // A positive step that lands on zero counts as outward.
+  function automatic bit outward(int step, int next);
+    return (step > 0 && next >= 0) || (step < 0 && next < 0);
+  endfunction
+
   class thp_reference;
 
     // ========================================================================
@@ -207,6 +220,21 @@
       return refl_acc[t] >>> FRACTION;
     endfunction
 
+    function int dense_sum();
+      return magnitude(c1_value()) + 2 * magnitude(c2_value());
+    endfunction
+
+    function int refl_sum();
+      int sum;
+      sum = 0;
+      for (int t = 0; t < taps; t++) sum += magnitude(refl_value(t));
+      return sum;
+    endfunction
+
+    function bit on_edge();
+      return dense_sum() >= DENSE_EDGE || refl_sum() >= REFL_EDGE;
+    endfunction
+
     // ========================================================================
     // Registers
     // ========================================================================
@@ -276,7 +304,7 @@
         ADDR_ID:          return ID_VALUE;
         ADDR_CONTROL:     return control;
         ADDR_ERR_DELAY:   return err_delay;
-        ADDR_STATUS:      return (int'(refused) << 3) | (int'(count >= FILL) << 2) |
+        ADDR_STATUS:      return (int'(on_edge()) << 4) | (int'(refused) << 3) | (int'(count >= FILL) << 2) |
                                  (int'(armed) << 1) | int'(late);
         ADDR_BLOCK_COUNT: return count & COUNT_MASK;
         ADDR_COMMIT:      return (int'(armed) << 16) | commit_block;
@@ -430,11 +458,19 @@
     // Adaptation
     // ========================================================================
 
-    // Step of one error word for block b, landing at the current edge.
+    // Steps of one error word for block b, landing at the current edge. A
+    // commit at the same edge is applied after this call, so the judgement
+    // sees the values that the steps alone would give.
     function void adapt(int b, logic [LANES-1:0] signs, int enables);
       int lanes [4];
       int g1, g2, e, n, r;
       int gr [MAX_TAPS];
+      bit dense;
+      bit stepping [MAX_TAPS];
+      int c1_next, c2_next;
+      int refl_next [MAX_TAPS];
+      int sum;
+      bit dense_over, refl_over;
       lanes = '{4, 12, 20, 28};
       r  = b % RECORDS;
       g1 = 0;
@@ -448,12 +484,34 @@
         for (int t = 0; t < taps; t++)
           if (block_use[r][t]) gr[t] += e * sign_of(x_at(n - block_delay[r][t]));
       end
-      if ((enables & 1) != 0) begin
-        c1_acc = saturate(c1_acc + g1, DENSE_BITS);
-        c2_acc = saturate(c2_acc + g2, DENSE_BITS);
+
+      // Values after the steps, without the accumulators' saturation. These
+      // are set by if statements because the simulator was seen to take the
+      // wrong arm of a conditional operator on a local bit here.
+      dense   = (enables & 1) != 0;
+      c1_next = c1_value();
+      c2_next = c2_value();
+      if (dense) begin
+        c1_next = (c1_acc + g1) >>> FRACTION;
+        c2_next = (c2_acc + g2) >>> FRACTION;
+      end
+      sum = 0;
+      for (int t = 0; t < taps; t++) begin
+        stepping[t]  = ((enables >> (8 + t)) & 1) != 0 && block_use[r][t];
+        refl_next[t] = refl_value(t);
+        if (stepping[t]) refl_next[t] = (refl_acc[t] + gr[t]) >>> FRACTION;
+        sum += magnitude(refl_next[t]);
+      end
+      dense_over = magnitude(c1_next) + 2 * magnitude(c2_next) > DENSE_EDGE;
+      refl_over  = sum > REFL_EDGE;
+
+      // held steps leave the accumulator as it was
+      if (dense) begin
+        if (!(dense_over && outward(g1, c1_next))) c1_acc = saturate(c1_acc + g1, DENSE_BITS);
+        if (!(dense_over && outward(g2, c2_next))) c2_acc = saturate(c2_acc + g2, DENSE_BITS);
       end
       for (int t = 0; t < taps; t++)
-        if (((enables >> (8 + t)) & 1) != 0 && block_use[r][t])
+        if (stepping[t] && !(refl_over && outward(gr[t], refl_next[t])))
           refl_acc[t] = saturate(refl_acc[t] + gr[t], REFL_BITS);
     endfunction
 
--- a/tb/thp_tributary_tb.sv
+++ b/tb/thp_tributary_tb.sv
@@ -1162,6 +1162,16 @@
       end
     end
     wait_count(model.count + 100);
+
+    // the same traffic and error stream with adaptation off
+    write_register(ADDR_CONTROL, 0);
+    repeat (6) begin
+      check_register(ADDR_C1);
+      check_register(ADDR_C2);
+      check_register(ADDR_REFL + (model.count % taps));
+      check_register(ADDR_STATUS);
+    end
+    wait_count(model.count + 200);
     drain();
 
     figure = (last_shown_cycle > first_shown_cycle)
@@ -1394,6 +1404,8 @@
     int unmapped [8] = '{'h0006, 'h000F, 'h0012, 'h0013, 'h001F, 'h0040, 'h0101, 'h8001};
     int n;
     int id;
+    int c1_before;
+    logic [31:0] c1_read;
 
     // the first address past the last tap
     if (taps < MAX_TAPS) begin
@@ -1539,7 +1551,9 @@
     wait_count(n + 40);
 
     // Every tap sits at 448, where the forced words of tap 0 step all of
-    // them to both ends of their range.
+    // them outward. Release 1.1 holds those steps, because the taps at 14 or
+    // -15 lie outside the supported region, so each accumulator keeps the
+    // value written where release 1.0.1 saturated it at the end of its range.
     write_register(ADDR_CONTROL, every_enable());
     for (int side = 0; side < 2; side++) begin
       for (int t = 0; t < taps; t++) begin
@@ -1559,11 +1573,15 @@
       error_mode  = ERRORS_OFF;
       core_wait(12);
       for (int t = 0; t < taps; t++) begin
-        check(model.refl_acc[t] == (side == 0 ? (1 << (REFL_BITS - 1)) - 1 : -(1 << (REFL_BITS - 1))), "bench",
-              $sformatf("R_%0d accumulator %0d after saturating steps", t, model.refl_acc[t]));
-        expect_register(ADDR_REFL + t, side == 0 ? 15 : 32'hFFFF_FFF0, "registers", $sformatf("R_%0d saturated", t));
+        check(model.refl_acc[t] == (side == 0 ? 14 : -15) << FRACTION, "bench",
+              $sformatf("R_%0d accumulator %0d after held steps", t, model.refl_acc[t]));
+        expect_register(ADDR_REFL + t, side == 0 ? 14 : 32'hFFFF_FFF1, "registers", $sformatf("R_%0d held", t));
       end
 
+      // C1 is still near -256 from the extremes, so the 300 words down are
+      // held in release 1.1 and its accumulator stays where it was.
+      c1_before = model.c1_acc;
+      read_register(ADDR_C1, c1_read);
       forced_tap  = -1;
       forced_from = model.count + 2;
       forced_to   = model.count + (side == 0 ? 40 : 300);
@@ -1571,8 +1589,9 @@
       wait_count(forced_to + 1);
       error_mode = ERRORS_OFF;
       core_wait(12);
-      check(side == 0 || model.c1_acc == -(1 << (DENSE_BITS - 1)), "bench",
-            $sformatf("C1 accumulator %0d after saturating steps", model.c1_acc));
+      check(side == 0 || model.c1_acc == c1_before, "bench",
+            $sformatf("C1 accumulator %0d after held steps, %0d before", model.c1_acc, c1_before));
+      if (side == 1) expect_register(ADDR_C1, c1_read, "registers", "C1 after held steps");
       check_register(ADDR_C1);
       check_register(ADDR_C2);
     end
@@ -1676,8 +1695,9 @@
       end
       expect_register(ADDR_REFL + 2, (trial % 2 != 0) ? 6 : 32'hFFFF_FFFA, "commits", "R_2 of the first commit");
       expect_register(ADDR_REFL + 3, 32'(trial - 8), "commits", "R_3 of the second commit");
+      // C1 and C2 are still near -256 from the extremes, beyond the edge
       write_register(ADDR_STATUS, 32'h8);
-      expect_register(ADDR_STATUS, 32'h4, "commits", "STATUS at the end of a sweep step");
+      expect_register(ADDR_STATUS, 32'h14, "commits", "STATUS at the end of a sweep step");
     end
     $display("INFO COMMIT at the apply edge: %0d refused from %0d blocks ahead, %0d armed up to %0d blocks ahead",
              refusals, first_refused, arms, last_armed);
@@ -1735,7 +1755,8 @@
     wait_count(COUNT_SPAN + 6);
     expect_register(ADDR_DELAY + 1, 1001, "commits", "D_1 after the commit past the wrap");
     expect_register(ADDR_REFL + 1, 32'hFFFF_FFFA, "commits", "R_1 after the commit past the wrap");
-    expect_register(ADDR_STATUS, 32'h4, "commits", "STATUS after the commit past the wrap");
+    // R = 5, -6, 3, -2 sums to 16, on the edge
+    expect_register(ADDR_STATUS, 32'h14, "commits", "STATUS after the commit past the wrap");
     expect_register(ADDR_COMMIT, 4, "commits", "COMMIT after the commit past the wrap");
     wait_count(COUNT_SPAN + 150);
     check_register(ADDR_BLOCK_COUNT);
@@ -1743,7 +1764,8 @@
     // more than 32,767 ahead is taken as passed
     write_register(ADDR_REFL + 0, -7);
     commit_late(0, 40000);
-    expect_register(ADDR_STATUS, 32'h5, "commits", "STATUS after a commit 40,000 ahead");
+    // R_0 = -7 takes the sum to 18, beyond the edge
+    expect_register(ADDR_STATUS, 32'h15, "commits", "STATUS after a commit 40,000 ahead");
     expect_register(ADDR_REFL + 0, 32'hFFFF_FFF9, "commits", "R_0 after a commit 40,000 ahead");
     write_register(ADDR_STATUS, 32'h1);
     wait_count(model.count + 80);
@@ -1792,7 +1814,8 @@
       commit_ahead(n);
       wait_count(n + 16);
     end
-    expect_register(ADDR_STATUS, 32'h4, "registers", "STATUS after the phase sweep");
+    // the last pair, (192, -128), lies beyond the edge
+    expect_register(ADDR_STATUS, 32'h14, "registers", "STATUS after the phase sweep");
     check_register(ADDR_C1);
 
     // Blocks after a gap, with no reflections, in which lane 24 selects the
@@ -1855,17 +1878,41 @@
     check(low >= 5 && high <= 7, "settle", $sformatf("R_0 moved between %0d and %0d, not within 6 +- 1", low, high));
     check($signed(value) >= 5 && $signed(value) <= 7, "settle", $sformatf("R_0 read %0d", $signed(value)));
 
-    // C1 on a 1 - 0.5 z^-1 channel
+    // C1 on a 1 - 0.375 z^-1 channel, inside the supported region
     error_mode = ERRORS_OFF;
     write_register(ADDR_CONTROL, 32'h0000_0001);
-    id = issue(1'b1, ADDR_C1, -126);
+    id = issue(1'b1, ADDR_C1, -94);
     id = issue(1'b1, ADDR_C2, 0);
     id = issue(1'b1, ADDR_REFL + 0, 0);
     wait_request(id);
     commit_ahead(n, 50);
     wait_count(n);
+    standard_channel(-96, 0, 0, 448);
+    wait_count(n + 500);
+    c1_window(low, high);
+    read_register(ADDR_C1, value);
+    $display("INFO C1 settled between %0d and %0d (256ths), read %0d", low, high, $signed(value));
+    check(low >= -97 && high <= -95, "settle", $sformatf("C1 moved between %0d and %0d, not within -96 +- 1", low, high));
+    check($signed(value) >= -97 && $signed(value) <= -95, "settle", $sformatf("C1 read %0d", $signed(value)));
+
+    // The 1 - 0.5 z^-1 channel lies beyond the edge at abs(C1) = 125, so
+    // release 1.1 holds C1 there instead of letting it settle at -128.
+    error_mode = ERRORS_OFF;
+    id = issue(1'b1, ADDR_C1, -121);
+    wait_request(id);
+    commit_ahead(n, 50);
+    wait_count(n);
     standard_channel(-128, 0, 0, 448);
     wait_count(n + 500);
+    c1_window(low, high);
+    read_register(ADDR_C1, value);
+    $display("INFO C1 held between %0d and %0d (256ths), read %0d", low, high, $signed(value));
+    check(low >= -125 && high <= -123, "settle", $sformatf("C1 moved between %0d and %0d, not within -125 to -123", low, high));
+    check($signed(value) >= -125 && $signed(value) <= -123, "settle", $sformatf("C1 read %0d", $signed(value)));
+    drain();
+  endtask
+
+  task automatic c1_window(output int low, output int high);
     low  = 1000;
     high = -1000;
     repeat (200) begin
@@ -1873,11 +1920,6 @@
       if (model.c1_value() < low)  low  = model.c1_value();
       if (model.c1_value() > high) high = model.c1_value();
     end
-    read_register(ADDR_C1, value);
-    $display("INFO C1 settled between %0d and %0d (256ths), read %0d", low, high, $signed(value));
-    check(low >= -129 && high <= -127, "settle", $sformatf("C1 moved between %0d and %0d, not within -128 +- 1", low, high));
-    check($signed(value) >= -129 && $signed(value) <= -127, "settle", $sformatf("C1 read %0d", $signed(value)));
-    drain();
   endtask
 
   // ==========================================================================
