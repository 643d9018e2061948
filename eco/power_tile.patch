# ----------------------------------------------------------------------------
# power_tile.patch : clock gates on the tile's own load conditions
# ----------------------------------------------------------------------------
#
# Lines of the release 1.3 tile_fast power breakdown that call for each change
#
#   Change                                   Report line
#   feed query and request groups gated      u_feed_reg.feed_out_qdata[]  128  0.184  0.001 mW  1.49%
#                                            u_feed_reg.stored_dsel[]       8  0.012  0.000 mW  1.02%
#                                            u_feed_reg.stored_qsel[]       8  0.012  0.000 mW  0.24%
#   feed key and value groups gated          u_feed_reg.feed_out_vdata[]   64  0.155  0.032 mW 46.14%
#                                            u_feed_reg.feed_out_kdata[]   64  0.130  0.023 mW 35.97%
#                                            u_feed_reg.stored_mask[]       8  0.012  0.000 mW  0.26%
#   dot-product stages gated on stage valid  u_dot_product.term[]         296  0.645  0.116 mW 46.33%
#                                            u_dot_product.part_sum[]      78  0.164  0.029 mW 41.34%
#                                            u_dot_product.product[]       64  0.136  0.014 mW 42.77%
#                                            u_dot_product.chunk_sum[]     41  0.085  0.017 mW 38.65%
#                                            u_dot_product.score[]         43  0.078  0.017 mW 24.31%
#                                            u_dot_product.score_first      1  0.002  0.000 mW  0.24%
#   softmax enables turned into gates        u_softmax.running_max[]       25  0.037  0.000 mW  0.11%
#                                            u_softmax.row_sum[]           20  0.029  0.000 mW  1.17%
#                                            u_softmax.weight[]            12  0.018  0.000 mW  2.25%
#                                            u_softmax.compare_fraction[]  12  0.025  0.003 mW 41.63%
#   accumulator read stage gated             u_accumulators.shifted[]     256  0.554  0.135 mW 45.65%
#   weight-times-value products gated        u_weight_value.product_magnitude[] 184 0.304 0.012 mW 10.04%
#   drain word index gated                   u_drain_buffer.answer_index[]  6  0.010  0.001 mW 10.19%
#
diff -ruN a/rtl/tile/swa_accumulators.sv b/rtl/tile/swa_accumulators.sv
--- a/rtl/tile/swa_accumulators.sv
+++ b/rtl/tile/swa_accumulators.sv
@@ -54,13 +54,23 @@
   logic                                    shifted_valid;
   logic [CHUNK_IDX_W-1:0]                  shifted_index;
   logic                                    shifted_last;
+  logic                                    read_clk;
+
+  // The shifted operand is written back only when shifted_valid is set, so
+  // it holds through idle cycles.
+  swa_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (value_valid),
+    .scan_en   (scan_en),
+    .gated_clk (read_clk)
+  );
 
   for (genvar lane = 0; lane < LANES; lane++) begin : g_read
     logic signed [ACC_W-1:0] current;
 
     assign current = accumulator[value_index][lane];
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge read_clk) begin
       if (value_first) begin
         shifted[lane] <= '0;
       end else begin
@@ -77,7 +87,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge read_clk) begin
     shifted_index <= value_index;
     shifted_last  <= value_last;
   end
diff -ruN a/rtl/tile/swa_dot_product.sv b/rtl/tile/swa_dot_product.sv
--- a/rtl/tile/swa_dot_product.sv
+++ b/rtl/tile/swa_dot_product.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic                      clk,
   input  logic                      rst,
+  input  logic                      scan_en,
 
   input  logic                      key_valid,
   input  logic [CHUNK_IDX_W-1:0]    key_index,
@@ -69,6 +70,62 @@
     end
   end
 
+  // Stage clock gates
+  // Each data stage loads only when the control stage that goes with its
+  // input is valid. The key accumulator takes a chunk sum only when valid,
+  // so a stage that holds through an idle cycle is never read.
+  logic score_done;
+  logic product_clk;
+  logic align_clk;
+  logic part_clk;
+  logic chunk_clk;
+  logic score_clk;
+  logic flag_clk;
+
+  assign score_done = chunk_control.valid & chunk_control.chunk_last;
+
+  swa_clock_gate u_product_gate (
+    .clk       (clk),
+    .enable    (control_in.valid),
+    .scan_en   (scan_en),
+    .gated_clk (product_clk)
+  );
+
+  swa_clock_gate u_align_gate (
+    .clk       (clk),
+    .enable    (product_control.valid),
+    .scan_en   (scan_en),
+    .gated_clk (align_clk)
+  );
+
+  swa_clock_gate u_part_gate (
+    .clk       (clk),
+    .enable    (align_control.valid),
+    .scan_en   (scan_en),
+    .gated_clk (part_clk)
+  );
+
+  swa_clock_gate u_chunk_gate (
+    .clk       (clk),
+    .enable    (part_control.valid),
+    .scan_en   (scan_en),
+    .gated_clk (chunk_clk)
+  );
+
+  swa_clock_gate u_score_gate (
+    .clk       (clk),
+    .enable    (chunk_control.valid),
+    .scan_en   (scan_en),
+    .gated_clk (score_clk)
+  );
+
+  swa_clock_gate u_flag_gate (
+    .clk       (clk),
+    .enable    (score_done),
+    .scan_en   (scan_en),
+    .gated_clk (flag_clk)
+  );
+
   // Significand products
   logic [LANES-1:0][7:0] product;
   logic [LANES-1:0][4:0] product_shift;
@@ -96,7 +153,7 @@
       .exponent    (key_exponent)
     );
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge product_clk) begin
       product[lane]       <= query_significand * key_significand;
       product_shift[lane] <= 5'(query_exponent) + 5'(key_exponent) - 5'd2;
       product_sign[lane]  <= query_sign ^ key_sign;
@@ -122,12 +179,12 @@
 
     assign magnitude = MAG_W'(product[lane]) << product_shift[lane];
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge align_clk) begin
       term[lane] <= {TERM_W{product_sign[lane]}} ^ {1'b0, magnitude};
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge align_clk) begin
     negative_count <= negative_next;
   end
 
@@ -145,12 +202,12 @@
       end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge part_clk) begin
       part_sum[group] <= group_sum;
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge part_clk) begin
     part_count <= negative_count;
   end
 
@@ -165,18 +222,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge chunk_clk) begin
     chunk_sum <= chunk_next;
   end
 
   // Key accumulator
-  always_ff @(posedge clk) begin
-    if (chunk_control.valid) begin
-      if (chunk_control.chunk_first) begin
-        score <= SCORE_W'(chunk_sum);
-      end else begin
-        score <= score + SCORE_W'(chunk_sum);
-      end
+  always_ff @(posedge score_clk) begin
+    if (chunk_control.chunk_first) begin
+      score <= SCORE_W'(chunk_sum);
+    end else begin
+      score <= score + SCORE_W'(chunk_sum);
     end
   end
 
@@ -184,16 +239,14 @@
     if (rst) begin
       score_valid <= 1'b0;
     end else begin
-      score_valid <= chunk_control.valid & chunk_control.chunk_last;
+      score_valid <= score_done;
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (chunk_control.valid & chunk_control.chunk_last) begin
-      score_first  <= chunk_control.key_first;
-      score_last   <= chunk_control.key_last;
-      score_masked <= chunk_control.masked;
-    end
+  always_ff @(posedge flag_clk) begin
+    score_first  <= chunk_control.key_first;
+    score_last   <= chunk_control.key_last;
+    score_masked <= chunk_control.masked;
   end
 
 endmodule
diff -ruN a/rtl/tile/swa_drain_buffer.sv b/rtl/tile/swa_drain_buffer.sv
--- a/rtl/tile/swa_drain_buffer.sv
+++ b/rtl/tile/swa_drain_buffer.sv
@@ -66,6 +66,15 @@
   // Request stage
   logic                   answer_valid;
   logic [DRAIN_IDX_W-1:0] answer_index;
+  logic                   answer_clk;
+
+  // The word index is read only when answer_valid is set
+  swa_clock_gate u_answer_gate (
+    .clk       (clk),
+    .enable    (request_valid),
+    .scan_en   (scan_en),
+    .gated_clk (answer_clk)
+  );
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -75,7 +84,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge answer_clk) begin
     answer_index <= request_index;
   end
 
diff -ruN a/rtl/tile/swa_feed_reg.sv b/rtl/tile/swa_feed_reg.sv
--- a/rtl/tile/swa_feed_reg.sv
+++ b/rtl/tile/swa_feed_reg.sv
@@ -8,6 +8,7 @@
   localparam int CHUNK_IDX_W = $clog2(CHUNKS)
 ) (
   input  logic                    clk,
+  input  logic                    scan_en,
 
   input  logic                    feed_in_rst,
   input  logic                    feed_in_kvalid,
@@ -54,6 +55,53 @@
   logic [ROWS-1:0] stored_qsel;
   logic [ROWS-1:0] stored_dsel;
 
+  // Field group clock gates
+  // Every group loads whenever a valid bit of its own is set, and a tile
+  // reads a group only in a cycle in which its stored valid bit is set, so
+  // a held field is never read. The select vectors also load while they
+  // hold a set bit, so that they clear as in an ungated register.
+  logic key_load;
+  logic value_load;
+  logic query_load;
+  logic request_load;
+  logic key_clk;
+  logic value_clk;
+  logic query_clk;
+  logic request_clk;
+
+  assign key_load     = feed_in_kvalid;
+  assign value_load   = feed_in_vvalid;
+  assign query_load   = feed_in_rst | (|feed_in_qsel) | (|stored_qsel);
+  assign request_load = feed_in_rst | (|feed_in_dsel) | (|stored_dsel);
+
+  swa_clock_gate u_key_gate (
+    .clk       (clk),
+    .enable    (key_load),
+    .scan_en   (scan_en),
+    .gated_clk (key_clk)
+  );
+
+  swa_clock_gate u_value_gate (
+    .clk       (clk),
+    .enable    (value_load),
+    .scan_en   (scan_en),
+    .gated_clk (value_clk)
+  );
+
+  swa_clock_gate u_query_gate (
+    .clk       (clk),
+    .enable    (query_load),
+    .scan_en   (scan_en),
+    .gated_clk (query_clk)
+  );
+
+  swa_clock_gate u_request_gate (
+    .clk       (clk),
+    .enable    (request_load),
+    .scan_en   (scan_en),
+    .gated_clk (request_clk)
+  );
+
   // Valid bits
   // They clear on the incoming rst field, so they are already low in the
   // first cycle in which the stored rst is high.
@@ -61,24 +109,36 @@
     feed_out_rst    <= feed_in_rst;
     feed_out_kvalid <= feed_in_kvalid & ~feed_in_rst;
     feed_out_vvalid <= feed_in_vvalid & ~feed_in_rst;
-    stored_qsel     <= feed_in_qsel & {ROWS{~feed_in_rst}};
-    stored_dsel     <= feed_in_dsel & {ROWS{~feed_in_rst}};
   end
 
-  // Data fields
-  always_ff @(posedge clk) begin
+  // Key fields
+  always_ff @(posedge key_clk) begin
     feed_out_kidx   <= feed_in_kidx;
     feed_out_kdata  <= feed_in_kdata;
     feed_out_kfirst <= feed_in_kfirst;
     feed_out_klast  <= feed_in_klast;
     stored_mask     <= feed_in_mask;
+  end
+
+  // Value fields
+  always_ff @(posedge value_clk) begin
     feed_out_vidx   <= feed_in_vidx;
     feed_out_vdata  <= feed_in_vdata;
     feed_out_vfirst <= feed_in_vfirst;
     feed_out_vlast  <= feed_in_vlast;
-    feed_out_qidx   <= feed_in_qidx;
-    feed_out_qdata  <= feed_in_qdata;
-    feed_out_didx   <= feed_in_didx;
+  end
+
+  // Query fields
+  always_ff @(posedge query_clk) begin
+    stored_qsel    <= feed_in_qsel & {ROWS{~feed_in_rst}};
+    feed_out_qidx  <= feed_in_qidx;
+    feed_out_qdata <= feed_in_qdata;
+  end
+
+  // Drain request fields
+  always_ff @(posedge request_clk) begin
+    stored_dsel   <= feed_in_dsel & {ROWS{~feed_in_rst}};
+    feed_out_didx <= feed_in_didx;
   end
 
   // Per-row vectors
diff -ruN a/rtl/tile/swa_softmax.sv b/rtl/tile/swa_softmax.sv
--- a/rtl/tile/swa_softmax.sv
+++ b/rtl/tile/swa_softmax.sv
@@ -8,6 +8,7 @@
 (
   input  logic                      clk,
   input  logic                      rst,
+  input  logic                      scan_en,
 
   input  logic                      score_valid,
   input  logic signed [SCORE_W-1:0] score,
@@ -31,6 +32,38 @@
 
   localparam logic signed [MAX_W-1:0] MAX_FLOOR = {1'b1, {(MAX_W - 1){1'b0}}};
 
+  // Stage clock gates
+  // The running max and the compare stage load with a score, the weight
+  // stage with a compare result and the row sum with a weight. The compare
+  // stage is read only when compare_valid is set, so its held values are
+  // never read.
+  logic compare_valid;
+  logic weight_valid;
+  logic score_clk;
+  logic compare_clk;
+  logic weight_clk;
+
+  swa_clock_gate u_score_gate (
+    .clk       (clk),
+    .enable    (score_valid),
+    .scan_en   (scan_en),
+    .gated_clk (score_clk)
+  );
+
+  swa_clock_gate u_compare_gate (
+    .clk       (clk),
+    .enable    (compare_valid),
+    .scan_en   (scan_en),
+    .gated_clk (compare_clk)
+  );
+
+  swa_clock_gate u_weight_gate (
+    .clk       (clk),
+    .enable    (weight_valid),
+    .scan_en   (scan_en),
+    .gated_clk (weight_clk)
+  );
+
   // Compare with the running max
   logic signed [MAX_W-1:0] running_max;
   logic signed [MAX_W-1:0] max_old;
@@ -54,14 +87,11 @@
   // below 2^12 and the weight shift clears it.
   assign fall_clears = (fall[MAX_W-1:4] != '0);
 
-  always_ff @(posedge clk) begin
-    if (score_valid) begin
-      running_max <= (max_rises & ~score_masked) ? score_integer : max_old;
-    end
+  always_ff @(posedge score_clk) begin
+    running_max <= (max_rises & ~score_masked) ? score_integer : max_old;
   end
 
   // Compare stage
-  logic                compare_valid;
   logic                compare_last;
   logic                compare_first;
   logic [SHIFT_W-1:0]  compare_shift;
@@ -77,7 +107,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge score_clk) begin
     compare_first    <= score_first;
     compare_last     <= score_last;
     compare_fraction <= exp2_frac(score[SCORE_FRAC-1:SCORE_FRAC-6]);
@@ -95,7 +125,6 @@
   end
 
   // Weight stage
-  logic weight_valid;
   logic weight_first;
   logic weight_last;
 
@@ -107,13 +136,11 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (compare_valid) begin
-      weight       <= compare_zero ? '0 : (compare_fraction >> compare_exponent);
-      shift        <= compare_shift;
-      weight_first <= compare_first;
-      weight_last  <= compare_last;
-    end
+  always_ff @(posedge compare_clk) begin
+    weight       <= compare_zero ? '0 : (compare_fraction >> compare_exponent);
+    shift        <= compare_shift;
+    weight_first <= compare_first;
+    weight_last  <= compare_last;
   end
 
   // Row sum
@@ -124,10 +151,8 @@
   assign row_sum_next  = (row_sum_old >> shift) + SUM_W'(weight);
   assign row_sum_final = weight_valid & weight_last;
 
-  always_ff @(posedge clk) begin
-    if (weight_valid) begin
-      row_sum <= row_sum_next;
-    end
+  always_ff @(posedge weight_clk) begin
+    row_sum <= row_sum_next;
   end
 
   // Lane load strobe
diff -ruN a/rtl/tile/swa_tile.sv b/rtl/tile/swa_tile.sv
--- a/rtl/tile/swa_tile.sv
+++ b/rtl/tile/swa_tile.sv
@@ -75,6 +75,7 @@
 
   swa_feed_reg u_feed_reg (
     .clk             (clk),
+    .scan_en         (scan_en),
     .feed_in_rst     (feed_in_rst),
     .feed_in_kvalid  (feed_in_kvalid),
     .feed_in_kidx    (feed_in_kidx),
@@ -141,6 +142,7 @@
   swa_dot_product u_dot_product (
     .clk          (clk),
     .rst          (rst),
+    .scan_en      (scan_en),
     .key_valid    (feed_out_kvalid),
     .key_index    (feed_out_kidx),
     .key_chunk    (feed_out_kdata),
@@ -165,6 +167,7 @@
   swa_softmax u_softmax (
     .clk           (clk),
     .rst           (rst),
+    .scan_en       (scan_en),
     .score_valid   (score_valid),
     .score         (score),
     .score_first   (score_first),
@@ -184,6 +187,8 @@
 
   swa_weight_value u_weight_value (
     .clk               (clk),
+    .scan_en           (scan_en),
+    .value_valid       (feed_out_vvalid),
     .value_chunk       (feed_out_vdata),
     .lane_weight       (lane_weight),
     .product_magnitude (product_magnitude),
diff -ruN a/rtl/tile/swa_weight_value.sv b/rtl/tile/swa_weight_value.sv
--- a/rtl/tile/swa_weight_value.sv
+++ b/rtl/tile/swa_weight_value.sv
@@ -8,6 +8,9 @@
   localparam int PRODUCT_W = 23
 ) (
   input  logic                              clk,
+  input  logic                              scan_en,
+
+  input  logic                              value_valid,
 
   input  logic [LANES-1:0][7:0]             value_chunk,
   input  logic [LANES-1:0][WEIGHT_W-1:0]    lane_weight,
@@ -16,6 +19,18 @@
   output logic [LANES-1:0]                  product_sign
 );
 
+  // Product clock gate
+  // The accumulators add a product only in the cycle after a valid value
+  // chunk, so the products hold through idle cycles.
+  logic product_clk;
+
+  swa_clock_gate u_product_gate (
+    .clk       (clk),
+    .enable    (value_valid),
+    .scan_en   (scan_en),
+    .gated_clk (product_clk)
+  );
+
   for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
     logic                 value_sign;
     logic [3:0]           value_significand;
@@ -41,7 +56,7 @@
       end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge product_clk) begin
       product_magnitude[lane] <= aligned;
       product_sign[lane]      <= value_sign;
     end
