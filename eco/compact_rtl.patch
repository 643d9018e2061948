diff -ru a/rtl/tile/swa_accumulators.sv b/rtl/tile/swa_accumulators.sv
--- a/rtl/tile/swa_accumulators.sv	2026-12-25 16:21:26.526647501 +0000
+++ b/rtl/tile/swa_accumulators.sv	2026-12-25 16:21:31.834548670 +0000
@@ -28,11 +28,13 @@
   output logic [LANES-1:0][ACC_W-1:0]       drain_data
 );
 
-  // Lane copies of weight and shift
-  // Every lane holds its own copy for one key period, so the last value
-  // chunks of a key still see its weight while the next key is scored.
-  logic [LANES-1:0][SHIFT_W-1:0] lane_shift;
-  logic                          lane_clk;
+  // Weight and shift copy
+  // The copy holds for one key period, so the last value chunks of a key
+  // still see its weight while the next key is scored. Every lane reads the
+  // same copy.
+  logic [WEIGHT_W-1:0] held_weight;
+  logic [SHIFT_W-1:0]  held_shift;
+  logic                lane_clk;
 
   swa_clock_gate u_lane_gate (
     .clk       (clk),
@@ -42,12 +44,12 @@
   );
 
   always_ff @(posedge lane_clk) begin
-    for (int lane = 0; lane < LANES; lane++) begin
-      lane_weight[lane] <= weight;
-      lane_shift[lane]  <= shift;
-    end
+    held_weight <= weight;
+    held_shift  <= shift;
   end
 
+  assign lane_weight = {LANES{held_weight}};
+
   // Read and shift
   logic [CHUNKS-1:0][LANES-1:0][ACC_W-1:0] accumulator;
   logic [LANES-1:0][ACC_W-1:0]             shifted;
@@ -64,7 +66,7 @@
       if (value_first) begin
         shifted[lane] <= '0;
       end else begin
-        shifted[lane] <= current >>> lane_shift[lane];
+        shifted[lane] <= current >>> held_shift;
       end
     end
   end
@@ -130,7 +132,7 @@
   // Weight copy checks
   property copy_holds;
     @(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
-    !(value_valid && value_index == '0) |-> ($stable(lane_weight) && $stable(lane_shift));
+    !(value_valid && value_index == '0) |-> ($stable(held_weight) && $stable(held_shift));
   endproperty
 
   property weight_ready;
diff -ru a/rtl/tile/swa_dot_product.sv b/rtl/tile/swa_dot_product.sv
--- a/rtl/tile/swa_dot_product.sv	2026-12-25 16:21:26.526713866 +0000
+++ b/rtl/tile/swa_dot_product.sv	2026-12-25 16:21:34.799654142 +0000
@@ -117,14 +117,22 @@
     end
   end
 
+  // The align stage holds the narrow product and its exponent, and the
+  // shift into a term follows it, ahead of the part sums.
   for (genvar lane = 0; lane < LANES; lane++) begin : g_align
+    logic [7:0]       aligned_product;
+    logic [4:0]       aligned_shift;
+    logic             aligned_sign;
     logic [MAG_W-1:0] magnitude;
 
-    assign magnitude = MAG_W'(product[lane]) << product_shift[lane];
-
     always_ff @(posedge clk) begin
-      term[lane] <= {TERM_W{product_sign[lane]}} ^ {1'b0, magnitude};
+      aligned_product <= product[lane];
+      aligned_shift   <= product_shift[lane];
+      aligned_sign    <= product_sign[lane];
     end
+
+    assign magnitude  = MAG_W'(aligned_product) << aligned_shift;
+    assign term[lane] = {TERM_W{aligned_sign}} ^ {1'b0, magnitude};
   end
 
   always_ff @(posedge clk) begin
