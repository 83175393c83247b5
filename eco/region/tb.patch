diff -ruN a/tb/thp_reference.sv b/tb/thp_reference.sv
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
@@ -64,6 +68,16 @@
     return value >= 0 ? 1 : -1;
   endfunction
 
+  function automatic int magnitude(int value);
+    return value < 0 ? -value : value;
+  endfunction
+
+  // A positive step moves away from zero from a value of zero or more, a
+  // negative one when the value after it is negative, so -1 to 0 moves in.
+  function automatic bit outward(int step, int current, int stepped);
+    return (step > 0 && current >= 0) || (step < 0 && stepped < 0);
+  endfunction
+
   class thp_reference;
 
     // ========================================================================
@@ -207,6 +221,21 @@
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
@@ -276,7 +305,7 @@
         ADDR_ID:          return ID_VALUE;
         ADDR_CONTROL:     return control;
         ADDR_ERR_DELAY:   return err_delay;
-        ADDR_STATUS:      return (int'(refused) << 3) | (int'(count >= FILL) << 2) |
+        ADDR_STATUS:      return (int'(on_edge()) << 4) | (int'(refused) << 3) | (int'(count >= FILL) << 2) |
                                  (int'(armed) << 1) | int'(late);
         ADDR_BLOCK_COUNT: return count & COUNT_MASK;
         ADDR_COMMIT:      return (int'(armed) << 16) | commit_block;
@@ -430,11 +459,19 @@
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
@@ -448,12 +485,34 @@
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
+        if (!(dense_over && outward(g1, c1_value(), c1_next))) c1_acc = saturate(c1_acc + g1, DENSE_BITS);
+        if (!(dense_over && outward(g2, c2_value(), c2_next))) c2_acc = saturate(c2_acc + g2, DENSE_BITS);
       end
       for (int t = 0; t < taps; t++)
-        if (((enables >> (8 + t)) & 1) != 0 && block_use[r][t])
+        if (stepping[t] && !(refl_over && outward(gr[t], refl_value(t), refl_next[t])))
           refl_acc[t] = saturate(refl_acc[t] + gr[t], REFL_BITS);
     endfunction
 
diff -ruN a/tb/thp_tributary_tb.sv b/tb/thp_tributary_tb.sv
--- a/tb/thp_tributary_tb.sv
+++ b/tb/thp_tributary_tb.sv
@@ -83,6 +83,7 @@
   bit    request_in_reset = 1'b0;
 
   string test_name   = "workload";
+  string then_name   = "";
   int    seed        = 1;
   int    phase_step  = 0;
   real   core_period = 0.7042;
@@ -1162,6 +1163,16 @@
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
@@ -1394,6 +1405,8 @@
     int unmapped [8] = '{'h0006, 'h000F, 'h0012, 'h0013, 'h001F, 'h0040, 'h0101, 'h8001};
     int n;
     int id;
+    int c1_before;
+    logic [31:0] c1_read;
 
     // the first address past the last tap
     if (taps < MAX_TAPS) begin
@@ -1539,7 +1552,9 @@
     wait_count(n + 40);
 
     // Every tap sits at 448, where the forced words of tap 0 step all of
-    // them to both ends of their range.
+    // them outward. Release 1.1 holds those steps, because the taps at 14 or
+    // -15 lie outside the supported region, so each accumulator keeps the
+    // value written where release 1.0.1 saturated it at the end of its range.
     write_register(ADDR_CONTROL, every_enable());
     for (int side = 0; side < 2; side++) begin
       for (int t = 0; t < taps; t++) begin
@@ -1559,11 +1574,15 @@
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
@@ -1571,8 +1590,9 @@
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
@@ -1676,8 +1696,9 @@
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
@@ -1735,7 +1756,8 @@
     wait_count(COUNT_SPAN + 6);
     expect_register(ADDR_DELAY + 1, 1001, "commits", "D_1 after the commit past the wrap");
     expect_register(ADDR_REFL + 1, 32'hFFFF_FFFA, "commits", "R_1 after the commit past the wrap");
-    expect_register(ADDR_STATUS, 32'h4, "commits", "STATUS after the commit past the wrap");
+    // R = 5, -6, 3, -2 sums to 16, on the edge
+    expect_register(ADDR_STATUS, 32'h14, "commits", "STATUS after the commit past the wrap");
     expect_register(ADDR_COMMIT, 4, "commits", "COMMIT after the commit past the wrap");
     wait_count(COUNT_SPAN + 150);
     check_register(ADDR_BLOCK_COUNT);
@@ -1743,7 +1765,8 @@
     // more than 32,767 ahead is taken as passed
     write_register(ADDR_REFL + 0, -7);
     commit_late(0, 40000);
-    expect_register(ADDR_STATUS, 32'h5, "commits", "STATUS after a commit 40,000 ahead");
+    // R_0 = -7 takes the sum to 18, beyond the edge
+    expect_register(ADDR_STATUS, 32'h15, "commits", "STATUS after a commit 40,000 ahead");
     expect_register(ADDR_REFL + 0, 32'hFFFF_FFF9, "commits", "R_0 after a commit 40,000 ahead");
     write_register(ADDR_STATUS, 32'h1);
     wait_count(model.count + 80);
@@ -1792,7 +1815,8 @@
       commit_ahead(n);
       wait_count(n + 16);
     end
-    expect_register(ADDR_STATUS, 32'h4, "registers", "STATUS after the phase sweep");
+    // the last pair, (192, -128), lies beyond the edge
+    expect_register(ADDR_STATUS, 32'h14, "registers", "STATUS after the phase sweep");
     check_register(ADDR_C1);
 
     // Blocks after a gap, with no reflections, in which lane 24 selects the
@@ -1855,17 +1879,41 @@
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
@@ -1873,11 +1921,6 @@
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
@@ -2175,6 +2218,258 @@
   endtask
 
   // ==========================================================================
+  // Test: supported region
+  // ==========================================================================
+
+  // Forced words for a number of blocks in a row, all landed on return.
+  // Words are kept off the port for a while after a CONTROL write.
+  task automatic push(int tap, bit up, int words);
+    int used;
+    while (error_hold || error_quiet > 0) @(posedge core_clk);
+    used        = words_used;
+    forced_tap  = tap;
+    forced_up   = up;
+    forced_from = model.count + 2;
+    forced_to   = forced_from + words - 1;
+    error_mode  = ERRORS_FORCED;
+    wait_count(forced_to + 1);
+    error_mode  = ERRORS_OFF;
+    core_wait(12);
+    check(words_used - used == words, "bench", $sformatf("%0d of %0d forced words used", words_used - used, words));
+  endtask
+
+  // A word names the block that left about 32 blocks before it, so the
+  // forced words start only once those blocks carry the committed delays.
+  task automatic commit_fields(int c1, int c2, int refl [], int delays []);
+    int n;
+    write_fields(c1, c2, refl, delays);
+    commit_ahead(n);
+    wait_count(n + 40);
+  endtask
+
+  task automatic expect_taps(int values [], string what);
+    foreach (values[t])
+      expect_register(ADDR_REFL + t, 32'(values[t]), "region", $sformatf("R_%0d %s", t, what));
+  endtask
+
+  // STATUS.edge against the rule, from values read while nothing steps
+  task automatic check_edge(string what);
+    logic [31:0] data;
+    int dense;
+    int refl;
+    read_register(ADDR_C1, data);
+    dense = magnitude($signed(data));
+    read_register(ADDR_C2, data);
+    dense += 2 * magnitude($signed(data));
+    refl = 0;
+    for (int t = 0; t < taps; t++) begin
+      read_register(ADDR_REFL + t, data);
+      refl += magnitude($signed(data));
+    end
+    read_register(ADDR_STATUS, data);
+    check(data[4] == (dense >= DENSE_EDGE || refl >= REFL_EDGE), "region",
+          $sformatf("%s: STATUS.edge %b with abs(C1) + 2 abs(C2) = %0d and the taps at %0d", what, data[4], dense, refl));
+  endtask
+
+  task automatic test_region();
+    int none   [];
+    int spread [] = '{448, 448, 700, 1000};
+    logic [31:0] data;
+
+    expect_register(ADDR_ID, 32'h5448_0101, "region", "ID");
+    expect_register(ADDR_STATUS, 0, "region", "STATUS after reset");
+    write_register(ADDR_ERR_DELAY, 3);
+    symbol_mode = SYMBOLS_RANDOM;
+    wait_count(80);
+
+    // C1 up against the edge from 124. Any step of C2 off zero would pass
+    // the bound, so C2 keeps the value 0 throughout.
+    commit_fields(124, 0, none, none);
+    write_register(ADDR_CONTROL, 1);
+    expect_register(ADDR_STATUS, 32'h4, "region", "STATUS with C1 at 124");
+    push(-1, 1'b1, 64);
+    expect_register(ADDR_C1, 125, "region", "C1 after 64 steps up from 124");
+    expect_register(ADDR_STATUS, 32'h14, "region", "STATUS with C1 at 125");
+    push(-1, 1'b1, 150);
+    expect_register(ADDR_C1, 125, "region", "C1 held at the edge");
+    expect_register(ADDR_C2, 0, "region", "C2 while C1 is held");
+    check(model.c1_acc == (125 << FRACTION) + 252, "bench", $sformatf("C1 accumulator %0d when held", model.c1_acc));
+
+    // Held steps left the fraction at 252, so 63 steps down keep 125 and
+    // the 64th moves C1 back inside.
+    push(-1, 1'b0, 63);
+    expect_register(ADDR_C1, 125, "region", "C1 after 63 steps down from the edge");
+    expect_register(ADDR_STATUS, 32'h14, "region", "STATUS after 63 steps down");
+    push(-1, 1'b0, 1);
+    expect_register(ADDR_C1, 124, "region", "C1 after 64 steps down from the edge");
+    expect_register(ADDR_C2, 0, "region", "C2 after C1 was released");
+    expect_register(ADDR_STATUS, 32'h4, "region", "STATUS with C1 back at 124");
+
+    // C2 down against the edge from -61. C2 = -63 would pass the bound
+    // whatever C1 is, and C1 can wander by one at most.
+    commit_fields(0, -61, none, none);
+    push(-2, 1'b0, 80);
+    expect_register(ADDR_C2, 32'hFFFF_FFC2, "region", "C2 after steps down from -61");
+    read_register(ADDR_C1, data);
+    check(magnitude($signed(data)) <= 1, "region", $sformatf("C1 read %0d while C2 is driven down", $signed(data)));
+    check_edge("C2 at -62");
+    push(-2, 1'b0, 100);
+    expect_register(ADDR_C2, 32'hFFFF_FFC2, "region", "C2 held at the edge");
+    check(model.c2_acc == -(62 << FRACTION), "bench", $sformatf("C2 accumulator %0d when held", model.c2_acc));
+    push(-2, 1'b1, 64);
+    expect_register(ADDR_C2, 32'hFFFF_FFC3, "region", "C2 after 64 steps up from the edge");
+    expect_register(ADDR_STATUS, 32'h4, "region", "STATUS with C2 back at -61");
+    check_edge("C2 at -61");
+
+    // Three taps at 448 step together and R_3 sits still at 5, for a sum
+    // of 16. At the 64th word R_0 and R_1 would reach 6, which takes the
+    // sum to 17, so both are held, and R_2 reaches 0 from below, which
+    // moves toward zero and is applied. From 0 its next steps move away
+    // from zero and are held as well. On the way down R_2 leaves 0 for -1
+    // while the sum after the word stays at 16, so that step is applied.
+    write_register(ADDR_CONTROL, 32'h0000_0700);
+    commit_fields(0, 0, '{5, 5, -1, 5}, '{448, 448, 448, 1000});
+    expect_register(ADDR_STATUS, 32'h14, "region", "STATUS with the taps on the edge");
+    push(0, 1'b1, 120);
+    expect_taps('{5, 5, 0, 5}, "held on the edge");
+    check(model.refl_acc[0] == 1532 && model.refl_acc[1] == 1532 && model.refl_acc[2] == 0, "bench",
+          $sformatf("accumulators %0d, %0d and %0d when held", model.refl_acc[0], model.refl_acc[1], model.refl_acc[2]));
+    expect_register(ADDR_STATUS, 32'h4, "region", "STATUS with R_2 at 0");
+    push(0, 1'b0, 63);
+    expect_taps('{5, 5, -1, 5}, "after 63 steps down");
+    expect_register(ADDR_STATUS, 32'h14, "region", "STATUS after 63 tap steps down");
+    push(0, 1'b0, 1);
+    expect_taps('{4, 4, -1, 5}, "after 64 steps down");
+    expect_register(ADDR_STATUS, 32'h4, "region", "STATUS with the taps back inside");
+
+    // R_0 and R_2 held at 6 and 5 beside R_3 = 5. The delay change masks
+    // tap 2 in block n, and its value still counts in that block's sum.
+    write_register(ADDR_CONTROL, 32'h0000_0500);
+    commit_fields(0, 0, '{6, 0, 5, 5}, '{448, 700, 448, 1000});
+    push(0, 1'b1, 100);
+    write_register(ADDR_DELAY + 2, 449);
+    masked_commit();
+    expect_taps('{6, 0, 5, 5}, "after the masked block");
+    expect_register(ADDR_DELAY + 2, 449, "region", "D_2 after the masked block");
+    check_edge("R_0 held beside a masked tap");
+
+    // Each tap in turn saturates at 4095 and is judged as 16, so the next
+    // one stops at 0 below the edge and STATUS.edge reads 0 with both held.
+    for (int t = 0; t < taps; t++) saturate_tap(t);
+
+    // A step and a commit at one edge
+    write_register(ADDR_CONTROL, 32'h0000_0300);
+    commit_fields(0, 0, '{8, 8}, spread);
+    push(0, 1'b1, 100);
+    expect_taps('{8, 8, 0, 0}, "held on the edge");
+    step_and_commit();
+    expect_taps('{5, 9, 0, 0}, "after a commit met by a held step");
+    expect_register(ADDR_STATUS, 32'h4, "region", "STATUS after the commit of R_0 = 4");
+
+    // Values written outside are used and read as written, and adaptation
+    // moves them only inward.
+    write_register(ADDR_CONTROL, 1);
+    commit_fields(-140, 0, '{12, -10}, spread);
+    expect_register(ADDR_C1, 32'hFFFF_FF74, "region", "C1 written as -140");
+    expect_taps('{12, -10, 0, 0}, "written outside");
+    expect_register(ADDR_STATUS, 32'h14, "region", "STATUS beyond the edge");
+    push(-1, 1'b0, 100);
+    expect_register(ADDR_C1, 32'hFFFF_FF74, "region", "C1 after steps outward from -140");
+    expect_register(ADDR_C2, 0, "region", "C2 while C1 lies outside");
+    push(-1, 1'b1, 64);
+    expect_register(ADDR_C1, 32'hFFFF_FF75, "region", "C1 after 64 steps inward from -140");
+    write_register(ADDR_CONTROL, 32'h0000_0300);
+    push(0, 1'b1, 64);
+    expect_taps('{12, -9, 0, 0}, "after 64 steps up");
+    push(0, 1'b0, 64);
+    expect_taps('{11, -9, 0, 0}, "after 64 steps down");
+    expect_register(ADDR_C1, 32'hFFFF_FF75, "region", "C1 with its steps off");
+
+    // bit 4 is read only
+    write_register(ADDR_STATUS, 32'h0000_0010);
+    expect_register(ADDR_STATUS, 32'h14, "region", "STATUS after writing 1 to bit 4");
+    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
+    expect_register(ADDR_STATUS, 32'h14, "region", "STATUS after writing ones");
+    commit_fields(0, 0, none, none);
+    expect_register(ADDR_STATUS, 32'h4, "region", "STATUS after the commit of zeros");
+    write_register(ADDR_STATUS, 32'h0000_0010);
+    expect_register(ADDR_STATUS, 32'h4, "region", "STATUS after writing 1 to bit 4 inside");
+
+    // random words with every enable set, both sums one step from the edge
+    write_register(ADDR_CONTROL, every_enable());
+    commit_fields(100, 12, '{4, -4, 4, -4}, '{448, 479, 1000, 1984});
+    error_mode     = ERRORS_RANDOM;
+    random_percent = 100;
+    repeat (40) begin
+      check_register(ADDR_C1);
+      check_register(ADDR_C2);
+      check_register(ADDR_REFL + (model.count % taps));
+      check_register(ADDR_STATUS);
+    end
+    error_mode = ERRORS_OFF;
+    core_wait(12);
+    check_edge("after random words");
+    drain();
+  endtask
+
+  task automatic saturate_tap(int tap);
+    int next;
+    int refl   [];
+    int delays [];
+    next   = (tap + 1) % taps;
+    refl   = new[taps];
+    delays = new[taps];
+    foreach (refl[t]) begin
+      refl[t]   = t == tap ? 15 : t == next ? -1 : 0;
+      delays[t] = (t == tap || t == next) ? 448 : 700 + 100 * t;
+    end
+    write_register(ADDR_CONTROL, (1 << (8 + tap)) | (1 << (8 + next)));
+    commit_fields(0, 0, refl, delays);
+    push(tap, 1'b1, 140);
+    expect_register(ADDR_REFL + tap, 15, "region", $sformatf("R_%0d saturated", tap));
+    expect_register(ADDR_REFL + next, 0, "region", $sformatf("R_%0d beside R_%0d saturated", next, tap));
+    expect_register(ADDR_STATUS, 32'h4, "region", $sformatf("STATUS with R_%0d saturated and R_%0d held", tap, next));
+    check(model.refl_acc[tap] == 4095 && model.refl_acc[next] == 252, "bench",
+          $sformatf("accumulators %0d and %0d with R_%0d saturated", model.refl_acc[tap], model.refl_acc[next], tap));
+  endtask
+
+  // D_2 changes at block n while the words of tap 0 go on through it
+  task automatic masked_commit();
+    int n;
+    n = model.count + 60;
+    forced_tap  = 0;
+    forced_up   = 1'b1;
+    forced_from = model.count + 2;
+    forced_to   = n + 40;
+    error_mode  = ERRORS_FORCED;
+    commit_at(n);
+    wait_count(forced_to + 1);
+    error_mode  = ERRORS_OFF;
+    core_wait(12);
+    check(model.refl_acc[0] == 1788, "bench", $sformatf("R_0 accumulator %0d after the masked block", model.refl_acc[0]));
+  endtask
+
+  // R_0 = 4 committed at the edge that takes a held step of both taps. The
+  // judgement sees R_0' = 9, so R_1 is held there too, and after 64 more
+  // steps R_1 stops one step short of 10.
+  task automatic step_and_commit();
+    int n;
+    write_register(ADDR_REFL + 0, 4);
+    n = model.count + 60;
+    forced_tap  = 0;
+    forced_up   = 1'b1;
+    forced_from = model.count + 2;
+    forced_to   = n + 62;
+    error_mode  = ERRORS_FORCED;
+    commit_at(n);
+    wait_count(n + 64);
+    error_mode = ERRORS_OFF;
+    core_wait(12);
+    check(model.refl_acc[0] == 1280 && model.refl_acc[1] == 2556, "bench",
+          $sformatf("accumulators %0d and %0d after the commit", model.refl_acc[0], model.refl_acc[1]));
+  endtask
+
+  // ==========================================================================
   // Test: vectors of the reference model
   // ==========================================================================
 
@@ -2182,6 +2477,7 @@
     int refl   [] = '{6, -3, 2, 0, 0, 0, 0, 0};
     int delays [] = '{448, 479, 1000, 449, 1984, 600, 700, 800};
     int missing;
+    int shown_before;
 
     for (int b = 0; b < VECTOR_BLOCKS; b++) vectors[b] = '1;
     $readmemh("tests/cases/vectors.hex", vectors);
@@ -2195,20 +2491,53 @@
     commit_at(0);
     write_register(ADDR_CONTROL, 0);
     write_register(ADDR_ERR_DELAY, 0);
+    shown_before = shown_total;
     vector_check = 1'b1;
     symbol_mode  = SYMBOLS_VECTORS;
     wait_count(VECTOR_BLOCKS);
     drain();
-    check(shown_total == VECTOR_BLOCKS, "vectors", $sformatf("%0d of %0d blocks compared", shown_total, VECTOR_BLOCKS));
+    check(shown_total - shown_before == VECTOR_BLOCKS, "vectors",
+          $sformatf("%0d of %0d blocks compared", shown_total - shown_before, VECTOR_BLOCKS));
   endtask
 
   // ==========================================================================
   // Sequence and summary
   // ==========================================================================
 
+  task automatic run_test(string name);
+    case (name)
+      "workload":    test_workload();
+      "impulse":     test_impulse();
+      "delays":      test_delays();
+      "commits":     test_commits();
+      "phase":       test_phase();
+      "settle":      test_settle();
+      "core_resets": test_core_resets();
+      "reg_resets":  test_reg_resets();
+      "gaps":        test_gaps();
+      "vectors":     test_vectors();
+      "region":      test_region();
+      default:       check(1'b0, "bench", $sformatf("unknown test %s", name));
+    endcase
+  endtask
+
+  // A core reset and no traffic of the test before
+  task automatic fresh_start();
+    symbol_mode   = SYMBOLS_OFF;
+    error_mode    = ERRORS_OFF;
+    impulse_check = 1'b0;
+    vector_check  = 1'b0;
+    gap_at.delete();
+    pattern_at.delete();
+    impulse_lanes.delete();
+    core_reset_now();
+    core_wait(4);
+  endtask
+
   initial begin : main
     real limit;
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("then=%s", then_name));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("send_edge=%d", send_edge));
     void'($value$plusargs("late_release=%d", late_percent));
@@ -2229,19 +2558,13 @@
     join_none
 
     start_up();
-    if (taps >= MIN_TAPS) case (test_name)
-      "workload":    test_workload();
-      "impulse":     test_impulse();
-      "delays":      test_delays();
-      "commits":     test_commits();
-      "phase":       test_phase();
-      "settle":      test_settle();
-      "core_resets": test_core_resets();
-      "reg_resets":  test_reg_resets();
-      "gaps":        test_gaps();
-      "vectors":     test_vectors();
-      default:       check(1'b0, "bench", $sformatf("unknown test %s", test_name));
-    endcase
+    if (taps >= MIN_TAPS) begin
+      run_test(test_name);
+      if (then_name != "") begin
+        fresh_start();
+        run_test(then_name);
+      end
+    end
 
     check(latency > 0 || accepted_total == 0, "latency", "no block left the design");
     check(epoch_shown == epoch_accepted, "samples",
