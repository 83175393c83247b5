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
 
