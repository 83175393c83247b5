diff -ruN a/rtl/thp_coef.v b/rtl/thp_coef.v
--- a/rtl/thp_coef.v
+++ b/rtl/thp_coef.v
@@ -51,7 +51,7 @@
   localparam [11:0] PAGE_REFL      = 12'h002;
   localparam [11:0] PAGE_DELAY     = 12'h003;
 
-  localparam [31:0] ID_VALUE       = 32'h5448_0001;
+  localparam [31:0] ID_VALUE       = 32'h5448_0101;
   localparam [10:0] DELAY_MIN      = 11'd448;
   localparam [10:0] DELAY_MAX      = 11'd1984;
 
@@ -240,6 +240,19 @@
   wire [TAPS-1:0] apply_delay = {TAPS{commit_apply}} & set_delay;
 
   // ==========================================================================
+  // Supported region
+  // ==========================================================================
+
+  // A step that would take a coefficient out of the region, or further
+  // out, leaves its accumulator as it was. The region's logic follows the
+  // reflection taps.
+  wire [TAPS*13-1:0] refl_accumulators;
+  wire               hold_c1;
+  wire               hold_c2;
+  wire [TAPS-1:0]    hold_refl;
+  wire               region_edge;
+
+  // ==========================================================================
   // Dense coefficients
   // ==========================================================================
 
@@ -311,7 +324,7 @@
       accumulator_c1 <= 17'd0;
     else if (apply_c1)
       accumulator_c1 <= {commit_c1, 8'd0};
-    else
+    else if (!hold_c1)
       accumulator_c1 <= dense_sum(accumulator_c1, step_c1);
 
   thp_clock_gate u_gate_c2 (
@@ -326,7 +339,7 @@
       accumulator_c2 <= 17'd0;
     else if (apply_c2)
       accumulator_c2 <= {commit_c2, 8'd0};
-    else
+    else if (!hold_c2)
       accumulator_c2 <= dense_sum(accumulator_c2, step_c2);
 
   // ==========================================================================
@@ -414,7 +427,7 @@
           accumulator_refl <= 13'd0;
         else if (apply_refl[t])
           accumulator_refl <= {commit_refl, 8'd0};
-        else
+        else if (!hold_refl[t])
           accumulator_refl <= refl_sum(accumulator_refl, step_refl[4*t +: 4]);
 
       thp_clock_gate u_gate_delay (
@@ -431,10 +444,28 @@
           delay <= commit_delay;
 
       assign refl_in_use[5*t +: 5]    = accumulator_refl[12:8];
+      assign refl_accumulators[13*t +: 13] = accumulator_refl;
       assign delay_in_use[11*t +: 11] = delay;
     end
   endgenerate
 
+  // Held steps and edge flag
+  thp_region #(
+    .TAPS (TAPS)
+  ) u_region (
+    .accumulator_c1   (accumulator_c1),
+    .accumulator_c2   (accumulator_c2),
+    .step_c1          (step_c1),
+    .step_c2          (step_c2),
+    .accumulator_refl (refl_accumulators),
+    .step_refl        (step_refl),
+    .step_refl_use    (step_refl_use),
+    .hold_c1          (hold_c1),
+    .hold_c2          (hold_c2),
+    .hold_refl        (hold_refl),
+    .on_edge          (region_edge)
+  );
+
   // ==========================================================================
   // Block snapshot
   // ==========================================================================
@@ -663,7 +694,7 @@
         ADDR_ID:        read_value = ID_VALUE;
         ADDR_CONTROL:   read_value = {{(24-TAPS){1'b0}}, adapt_refl_enable, 7'd0, adapt_dense_enable};
         ADDR_ERR_DELAY: read_value = {28'd0, err_delay};
-        ADDR_STATUS:    read_value = {28'd0, commit_refused, history_filled, commit_armed, commit_late};
+        ADDR_STATUS:    read_value = {27'd0, region_edge, commit_refused, history_filled, commit_armed, commit_late};
         ADDR_COUNT:     read_value = {16'd0, block_count};
         ADDR_COMMIT:    read_value = {15'd0, commit_armed, commit_block};
         ADDR_C1:        read_value = {{23{accumulator_c1[16]}}, accumulator_c1[16:8]};
diff -ruN a/rtl/thp_region.v b/rtl/thp_region.v
--- a/rtl/thp_region.v
+++ b/rtl/thp_region.v
@@ -0,0 +1,163 @@
+// ----------------------------------------------------------------------------
+// thp_region.v
+// Supported coefficient region: held steps and edge flag
+// ----------------------------------------------------------------------------
+
+module thp_region #(
+  parameter TAPS = 8
+) (
+  input  [16:0]        accumulator_c1,
+  input  [16:0]        accumulator_c2,
+  input  [3:0]         step_c1,
+  input  [3:0]         step_c2,
+  input  [TAPS*13-1:0] accumulator_refl,
+  input  [TAPS*4-1:0]  step_refl,
+  input  [TAPS-1:0]    step_refl_use,
+  output               hold_c1,
+  output               hold_c2,
+  output [TAPS-1:0]    hold_refl,
+  output               on_edge
+);
+
+  // Edges of the region: abs(C1) + 2 abs(C2) and the sum of abs(R_t)
+  localparam [10:0] EDGE_DENSE = 11'd125;
+  localparam [10:0] EDGE_REFL  = 11'd16;
+
+  // ==========================================================================
+  // One coefficient
+  // ==========================================================================
+
+  // A step changes the coefficient in use by at most one, where the
+  // fraction bits carry or borrow, and so its magnitude by +1, 0 or -1. A
+  // positive step moves away from zero from a value of zero or more, a
+  // negative one when the value after it is negative. The region is judged
+  // on the sum of magnitudes before the steps, which depends on the
+  // accumulators alone, plus those changes, so that the path from the step
+  // registers stays short.
+  function [2:0] change;
+    input [8:0] current;
+    input [7:0] fraction;
+    input [3:0] step;
+    // verilator lint_off UNUSEDSIGNAL
+    reg   [8:0] carried;
+    // verilator lint_on UNUSEDSIGNAL
+    reg         crossing;
+    reg         zero;
+    reg         grows;
+    reg         shrinks;
+    reg         negative_after;
+    reg         outward;
+    begin
+      carried        = {1'b0, fraction} + {{5{step[3]}}, step};
+      crossing       = carried[8] & (step != 4'd0);
+      zero           = current == 9'd0;
+      grows          = crossing & (zero | (current[8] == step[3]));
+      shrinks        = crossing & ~zero & (current[8] != step[3]);
+      negative_after = (current[8] & ~(crossing & ~step[3] & (current == 9'h1ff))) |
+                       (zero & crossing & step[3]);
+      outward        = (~step[3] & (step != 4'd0) & ~current[8]) | (step[3] & negative_after);
+      change         = {outward, grows, shrinks};
+    end
+  endfunction
+
+  function [9:0] magnitude;
+    input [8:0] value;
+    begin
+      magnitude = value[8] ? 10'd0 - {value[8], value} : {1'b0, value};
+    end
+  endfunction
+
+  // Sum before the steps compared with every edge that the changes can
+  // call for: above[j] is sum + j - OFFSET > EDGE
+  function beyond;
+    input [10:0] sum;
+    input [4:0]  grows;
+    input [4:0]  shrinks;
+    input [10:0] edge_value;
+    input [4:0]  offset;
+    reg   [31:0] above;
+    reg   [11:0] step_count;
+    integer      index;
+    begin
+      above = 32'd0;
+      for (index = 0; index < 32; index = index + 1) begin
+        step_count   = index[11:0];
+        above[index] = {1'b0, sum} + step_count > {1'b0, edge_value} + {7'd0, offset};
+      end
+      beyond = above[offset + grows - shrinks];
+    end
+  endfunction
+
+  // ==========================================================================
+  // Dense coefficients
+  // ==========================================================================
+
+  wire [2:0] change_c1 = change(accumulator_c1[16:8], accumulator_c1[7:0], step_c1);
+  wire [2:0] change_c2 = change(accumulator_c2[16:8], accumulator_c2[7:0], step_c2);
+
+  wire [10:0] dense_before = {1'b0, magnitude(accumulator_c1[16:8])} +
+                             {magnitude(accumulator_c2[16:8]), 1'b0};
+  wire [4:0]  dense_grows   = {4'd0, change_c1[1]} + {3'd0, change_c2[1], 1'b0};
+  wire [4:0]  dense_shrinks = {4'd0, change_c1[0]} + {3'd0, change_c2[0], 1'b0};
+  wire        dense_beyond  = beyond(dense_before, dense_grows, dense_shrinks, EDGE_DENSE, 5'd3);
+
+  assign hold_c1 = dense_beyond & change_c1[2];
+  assign hold_c2 = dense_beyond & change_c2[2];
+
+  // ==========================================================================
+  // Reflection coefficients
+  // ==========================================================================
+
+  // A tap that does not step keeps its value
+  wire [TAPS*3-1:0] change_refl;
+  wire [TAPS*10-1:0] refl_magnitude;
+
+  genvar t;
+  generate
+    for (t = 0; t < TAPS; t = t + 1) begin : tap
+      wire [12:0] accumulator = accumulator_refl[13*t +: 13];
+      wire [3:0]  step        = step_refl_use[t] ? step_refl[4*t +: 4] : 4'd0;
+
+      assign change_refl[3*t +: 3]      = change({{4{accumulator[12]}}, accumulator[12:8]}, accumulator[7:0], step);
+      assign refl_magnitude[10*t +: 10] = magnitude({{4{accumulator[12]}}, accumulator[12:8]});
+    end
+  endgenerate
+
+  function [10:0] refl_sum;
+    input [TAPS*10-1:0] values;
+    integer             index;
+    begin
+      refl_sum = 11'd0;
+      for (index = 0; index < TAPS; index = index + 1)
+        refl_sum = refl_sum + {1'b0, values[10*index +: 10]};
+    end
+  endfunction
+
+  function [4:0] count;
+    input [TAPS*3-1:0] changes;
+    input integer      bit_index;
+    integer            index;
+    begin
+      count = 5'd0;
+      for (index = 0; index < TAPS; index = index + 1)
+        count = count + {4'd0, changes[3*index + bit_index]};
+    end
+  endfunction
+
+  wire [10:0] refl_before  = refl_sum(refl_magnitude);
+  wire        refl_beyond  = beyond(refl_before, count(change_refl, 1), count(change_refl, 0),
+                                    EDGE_REFL, TAPS[4:0]);
+
+  generate
+    for (t = 0; t < TAPS; t = t + 1) begin : hold
+      assign hold_refl[t] = refl_beyond & change_refl[3*t + 2];
+    end
+  endgenerate
+
+  // ==========================================================================
+  // Edge flag
+  // ==========================================================================
+
+  assign on_edge = (dense_before >= EDGE_DENSE) | (refl_before >= EDGE_REFL);
+
+endmodule
