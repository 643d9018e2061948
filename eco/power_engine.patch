diff -ruN a/rtl/engine/swa_drain_collector.sv b/rtl/engine/swa_drain_collector.sv
--- a/rtl/engine/swa_drain_collector.sv
+++ b/rtl/engine/swa_drain_collector.sv
@@ -10,6 +10,7 @@
 ) (
   input  logic                   clk,
   input  logic                   core_rst,
+  input  logic                   scan_en,
 
   input  logic                   block_done,
   output logic                   drain_pending,
@@ -158,7 +159,18 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // Drain words are clocked in only with their valid. The normalizer reads
+  // word_data only while word_valid, which follows drain_valid by a cycle.
+  logic word_clk;
+
+  swa_clock_gate u_word_gate (
+    .clk       (clk),
+    .enable    (drain_valid),
+    .scan_en   (scan_en),
+    .gated_clk (word_clk)
+  );
+
+  always_ff @(posedge word_clk) begin
     word_data <= drain_data;
   end
 
diff -ruN a/rtl/engine/swa_engine.sv b/rtl/engine/swa_engine.sv
--- a/rtl/engine/swa_engine.sv
+++ b/rtl/engine/swa_engine.sv
@@ -153,6 +153,7 @@
   ) u_ingress (
     .clk               (clk),
     .core_rst          (core_rst),
+    .scan_en           (scan_en),
     .cfg_loaded        (cfg_loaded),
     .s_axis_tdata      (s_axis_tdata),
     .s_axis_tvalid     (s_axis_tvalid),
@@ -221,6 +222,7 @@
   swa_ring_ctrl u_kring_ctrl (
     .clk           (clk),
     .core_rst      (core_rst),
+    .scan_en       (scan_en),
     .write_valid   (kring_write),
     .write_bank    (write_beat),
     .write_slot    (write_slot),
@@ -243,6 +245,7 @@
   swa_ring_ctrl u_vring_ctrl (
     .clk           (clk),
     .core_rst      (core_rst),
+    .scan_en       (scan_en),
     .write_valid   (vring_write),
     .write_bank    (write_beat),
     .write_slot    (write_slot),
@@ -366,6 +369,7 @@
   swa_sink_ctrl u_ksink_ctrl (
     .clk           (clk),
     .core_rst      (core_rst),
+    .scan_en       (scan_en),
     .write_valid   (ksink_write),
     .write_key     (write_slot[3:0]),
     .write_beat    (write_beat),
@@ -387,6 +391,7 @@
   swa_sink_ctrl u_vsink_ctrl (
     .clk           (clk),
     .core_rst      (core_rst),
+    .scan_en       (scan_en),
     .write_valid   (vsink_write),
     .write_key     (write_slot[3:0]),
     .write_beat    (write_beat),
@@ -455,6 +460,7 @@
   ) u_sequencer (
     .clk             (clk),
     .core_rst        (core_rst),
+    .scan_en         (scan_en),
     .seq_start       (seq_start),
     .cfg_window      (cfg_window),
     .drain_pending   (drain_pending),
@@ -910,6 +916,7 @@
   swa_drain_collector u_drain (
     .clk           (clk),
     .core_rst      (core_rst),
+    .scan_en       (scan_en),
     .block_done    (block_done),
     .drain_pending (drain_pending),
     .feed_dsel     (feed_dsel[0]),
@@ -926,6 +933,7 @@
   swa_normalizer u_normalizer (
     .clk        (clk),
     .core_rst   (core_rst),
+    .scan_en    (scan_en),
     .word_valid (word_valid),
     .word_data  (word_data),
     .word_sum   (word_sum),
@@ -938,6 +946,7 @@
   swa_output u_output (
     .clk           (clk),
     .core_rst      (core_rst),
+    .scan_en       (scan_en),
     .pair_valid    (pair_valid),
     .pair_data     (pair_data),
     .pair_last     (pair_last),
diff -ruN a/rtl/engine/swa_ingress.sv b/rtl/engine/swa_ingress.sv
--- a/rtl/engine/swa_ingress.sv
+++ b/rtl/engine/swa_ingress.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic             clk,
   input  logic             core_rst,
+  input  logic             scan_en,
   input  logic             cfg_loaded,
 
   // Stream input
@@ -83,6 +84,10 @@
   logic [127:0] skid_data;
   logic [1:0]   skid_type;
   logic         skid_last;
+  logic         head_fill;
+  logic         head_clk;
+  logic         skid_fill;
+  logic         skid_clk;
 
   // tready leaves a register, so nothing behind the head reaches the port.
   assign s_axis_tready   = tready_reg & ~core_rst;
@@ -104,17 +109,36 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (head_load) begin
-      head_data <= skid_valid ? skid_data : s_axis_tdata;
-      head_type <= skid_valid ? skid_type : s_axis_tuser;
-      head_last <= skid_valid ? skid_last : s_axis_tlast;
-    end
-    if (~skid_valid) begin
-      skid_data <= s_axis_tdata;
-      skid_type <= s_axis_tuser;
-      skid_last <= s_axis_tlast;
-    end
+  // Head and skid registers are clocked only when they take a beat. Every
+  // reader of the head qualifies it with head_valid and the skid is read
+  // only while skid_valid, so the values held instead are never used.
+  assign head_fill = head_load & (skid_valid | push);
+  assign skid_fill = ~skid_valid & push;
+
+  swa_clock_gate u_head_gate (
+    .clk       (clk),
+    .enable    (head_fill),
+    .scan_en   (scan_en),
+    .gated_clk (head_clk)
+  );
+
+  swa_clock_gate u_skid_gate (
+    .clk       (clk),
+    .enable    (skid_fill),
+    .scan_en   (scan_en),
+    .gated_clk (skid_clk)
+  );
+
+  always_ff @(posedge head_clk) begin
+    head_data <= skid_valid ? skid_data : s_axis_tdata;
+    head_type <= skid_valid ? skid_type : s_axis_tuser;
+    head_last <= skid_valid ? skid_last : s_axis_tlast;
+  end
+
+  always_ff @(posedge skid_clk) begin
+    skid_data <= s_axis_tdata;
+    skid_type <= s_axis_tuser;
+    skid_last <= s_axis_tlast;
   end
 
   // ---------------------------------------------------------------------------
diff -ruN a/rtl/engine/swa_normalizer.sv b/rtl/engine/swa_normalizer.sv
--- a/rtl/engine/swa_normalizer.sv
+++ b/rtl/engine/swa_normalizer.sv
@@ -8,6 +8,7 @@
 (
   input  logic        clk,
   input  logic        core_rst,
+  input  logic        scan_en,
 
   input  logic        word_valid,
   input  logic [63:0] word_data,
@@ -42,6 +43,44 @@
   endfunction
 
   // ==========================================================================
+  // Stage clocks
+  // ==========================================================================
+
+  // Each stage is clocked only in the cycle that its valid moves a word into
+  // it. The output reads pair_data and pair_last only with pair_valid, and
+  // every stage reads the one before only while that one is valid, so the
+  // values held in the other cycles are never used.
+  logic valid_1;
+  logic valid_2;
+  logic valid_3;
+  logic valid_4;
+  logic valid_5;
+  logic recip_valid_1;
+  logic recip_valid_2;
+  logic recip_valid_3;
+  logic recip_clk_1;
+  logic recip_clk_2;
+  logic recip_clk_3;
+  logic row_clk;
+  logic pair_clk_1;
+  logic pair_clk_2;
+  logic pair_clk_3;
+  logic pair_clk_4;
+  logic pair_clk_5;
+  logic pair_clk_6;
+
+  swa_clock_gate u_recip_gate_1 (.clk (clk), .enable (word_valid && word_sum),  .scan_en (scan_en), .gated_clk (recip_clk_1));
+  swa_clock_gate u_recip_gate_2 (.clk (clk), .enable (recip_valid_1),           .scan_en (scan_en), .gated_clk (recip_clk_2));
+  swa_clock_gate u_recip_gate_3 (.clk (clk), .enable (recip_valid_2),           .scan_en (scan_en), .gated_clk (recip_clk_3));
+  swa_clock_gate u_row_gate     (.clk (clk), .enable (core_rst || recip_valid_3), .scan_en (scan_en), .gated_clk (row_clk));
+  swa_clock_gate u_pair_gate_1  (.clk (clk), .enable (word_valid && !word_sum), .scan_en (scan_en), .gated_clk (pair_clk_1));
+  swa_clock_gate u_pair_gate_2  (.clk (clk), .enable (valid_1),                 .scan_en (scan_en), .gated_clk (pair_clk_2));
+  swa_clock_gate u_pair_gate_3  (.clk (clk), .enable (valid_2),                 .scan_en (scan_en), .gated_clk (pair_clk_3));
+  swa_clock_gate u_pair_gate_4  (.clk (clk), .enable (valid_3),                 .scan_en (scan_en), .gated_clk (pair_clk_4));
+  swa_clock_gate u_pair_gate_5  (.clk (clk), .enable (valid_4),                 .scan_en (scan_en), .gated_clk (pair_clk_5));
+  swa_clock_gate u_pair_gate_6  (.clk (clk), .enable (valid_5),                 .scan_en (scan_en), .gated_clk (pair_clk_6));
+
+  // ==========================================================================
   // Row reciprocal
   // ==========================================================================
 
@@ -54,7 +93,6 @@
   assign sum_scaled = (SUM_W-1)'(row_sum << sum_shift);
 
   // Leading-zero scaling
-  logic        recip_valid_1;
   logic [6:0]  recip_index_1;
   logic [11:0] recip_offset_1;
   logic [4:0]  recip_shift_1;
@@ -68,7 +106,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge recip_clk_1) begin
     recip_index_1  <= sum_scaled[18:12];
     recip_offset_1 <= sum_scaled[11:0];
     recip_shift_1  <= sum_shift;
@@ -76,7 +114,6 @@
   end
 
   // Table lookup
-  logic        recip_valid_2;
   logic [16:0] recip_base_2;
   logic [8:0]  recip_slope_2;
   logic [11:0] recip_offset_2;
@@ -91,7 +128,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge recip_clk_2) begin
     recip_base_2   <= recip_base(recip_index_1);
     recip_slope_2  <= recip_slope(recip_index_1);
     recip_offset_2 <= recip_offset_1;
@@ -100,7 +137,6 @@
   end
 
   // Chord correction
-  logic        recip_valid_3;
   logic [16:0] recip_base_3;
   logic [20:0] recip_drop;
   logic [8:0]  recip_drop_3;
@@ -117,7 +153,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge recip_clk_3) begin
     recip_base_3  <= recip_base_2;
     recip_drop_3  <= recip_drop[20:12];
     recip_shift_3 <= recip_shift_2;
@@ -132,13 +168,13 @@
   logic [4:0]  row_shift;
   logic        row_zero;
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge row_clk) begin
     if (core_rst) begin
       row_recip[0] <= '0;
       row_recip[1] <= '0;
       row_shift    <= '0;
       row_zero     <= 1'b1;
-    end else if (recip_valid_3) begin
+    end else begin
       row_recip[0] <= recip_base_3 - 17'(recip_drop_3);
       row_recip[1] <= recip_base_3 - 17'(recip_drop_3);
       row_shift    <= recip_shift_3;
@@ -150,11 +186,6 @@
   // Accumulator pairs
   // ==========================================================================
 
-  logic valid_1;
-  logic valid_2;
-  logic valid_3;
-  logic valid_4;
-  logic valid_5;
   logic last_1;
   logic last_2;
   logic last_3;
@@ -186,19 +217,34 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    last_1    <= word_last;
-    last_2    <= last_1;
-    last_3    <= last_2;
-    last_4    <= last_3;
-    last_5    <= last_4;
+  always_ff @(posedge pair_clk_1) begin
+    last_1 <= word_last;
+  end
+
+  always_ff @(posedge pair_clk_2) begin
+    last_2  <= last_1;
+    shift_2 <= row_shift;
+    zero_2  <= row_zero;
+  end
+
+  always_ff @(posedge pair_clk_3) begin
+    last_3  <= last_2;
+    shift_3 <= shift_2;
+    zero_3  <= zero_2;
+  end
+
+  always_ff @(posedge pair_clk_4) begin
+    last_4  <= last_3;
+    shift_4 <= shift_3;
+    zero_4  <= zero_3;
+  end
+
+  always_ff @(posedge pair_clk_5) begin
+    last_5 <= last_4;
+  end
+
+  always_ff @(posedge pair_clk_6) begin
     pair_last <= last_5;
-    shift_2   <= row_shift;
-    shift_3   <= shift_2;
-    shift_4   <= shift_3;
-    zero_2    <= row_zero;
-    zero_3    <= zero_2;
-    zero_4    <= zero_3;
   end
 
   for (genvar half = 0; half < 2; half++) begin : g_half
@@ -211,7 +257,7 @@
     logic [ACC_W-1:0] magnitude_1;
     logic             sign_1;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pair_clk_1) begin
       magnitude_1 <= accumulator[ACC_W-1] ? ACC_W'(-accumulator) : ACC_W'(accumulator);
       sign_1      <= accumulator[ACC_W-1];
     end
@@ -227,13 +273,13 @@
         localparam int RECIP_LOW  = 6 * recip_part;
         localparam int RECIP_BITS = recip_part == 2 ? 5 : 6;
 
-        always_ff @(posedge clk) begin
+        always_ff @(posedge pair_clk_2) begin
           part_2[mag_part][recip_part] <= 22'(magnitude_1[16*mag_part +: 16] * row_recip[half][RECIP_LOW +: RECIP_BITS]);
         end
       end
     end
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pair_clk_2) begin
       sign_2 <= sign_1;
     end
 
@@ -241,7 +287,7 @@
     logic [47:0] product_3;
     logic        sign_3;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pair_clk_3) begin
       product_3 <= (48'(part_2[0][0]))       + (48'(part_2[0][1]) << 6)  + (48'(part_2[0][2]) << 12)
                  + (48'(part_2[1][0]) << 16) + (48'(part_2[1][1]) << 22) + (48'(part_2[1][2]) << 28);
       sign_3    <= sign_2;
@@ -253,7 +299,7 @@
     logic        empty_4;
     logic        sign_4;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pair_clk_4) begin
       product_4 <= product_3;
       lead_4    <= leading_zeros48(product_3);
       empty_4   <= product_3 == '0;
@@ -274,7 +320,7 @@
     assign guard      = normalized[39];
     assign sticky     = |normalized[38:0];
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pair_clk_5) begin
       mantissa_5 <= normalized[46:40];
       exponent_5 <= EXPONENT_BASE + 8'(shift_4) - 8'(lead_4);
       round_up_5 <= guard && (sticky || normalized[40]);
@@ -287,7 +333,7 @@
     // rule asks.
     logic [15:0] result;
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge pair_clk_6) begin
       if (zero_5) begin
         result <= 16'd0;
       end else begin
diff -ruN a/rtl/engine/swa_output.sv b/rtl/engine/swa_output.sv
--- a/rtl/engine/swa_output.sv
+++ b/rtl/engine/swa_output.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic        clk,
   input  logic        core_rst,
+  input  logic        scan_en,
 
   input  logic        pair_valid,
   input  logic [31:0] pair_data,
@@ -41,10 +42,20 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (pair_valid && !half_full) begin
-      half_data <= pair_data;
-    end
+  logic half_load;
+  logic half_clk;
+
+  assign half_load = pair_valid && !half_full;
+
+  swa_clock_gate u_half_gate (
+    .clk       (clk),
+    .enable    (half_load),
+    .scan_en   (scan_en),
+    .gated_clk (half_clk)
+  );
+
+  always_ff @(posedge half_clk) begin
+    half_data <= pair_data;
   end
 
   assign beat_write = pair_valid && half_full;
@@ -54,15 +65,15 @@
   // FIFO and output register
   // ==========================================================================
 
-  logic [64:0]          entries [DEPTH];
-  logic [POINTER_W-1:0] read_pointer;
-  logic [POINTER_W-1:0] write_pointer;
-  logic [POINTER_W:0]   count;
-  logic                 out_valid;
-  logic                 out_take;
-  logic                 out_load;
-  logic                 fifo_read;
-  logic                 fifo_write;
+  logic [DEPTH-1:0][64:0] entries;
+  logic [POINTER_W-1:0]   read_pointer;
+  logic [POINTER_W-1:0]   write_pointer;
+  logic [POINTER_W:0]     count;
+  logic                   out_valid;
+  logic                   out_take;
+  logic                   out_load;
+  logic                   fifo_read;
+  logic                   fifo_write;
 
   assign out_take   = out_valid && m_axis_tready;
   assign out_load   = !out_valid || out_take;
@@ -85,30 +96,63 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (fifo_write) begin
-      entries[write_pointer] <= beat_entry;
+  // One gate per entry
+  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
+    logic        entry_write;
+    logic        entry_clk;
+    logic [64:0] entry_value;
+
+    assign entry_write = fifo_write && write_pointer == POINTER_W'(entry);
+
+    swa_clock_gate u_entry_gate (
+      .clk       (clk),
+      .enable    (entry_write),
+      .scan_en   (scan_en),
+      .gated_clk (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      entry_value <= beat_entry;
     end
+
+    assign entries[entry] = entry_value;
   end
 
   // The output register takes the FIFO head, or the new beat directly when
   // the FIFO is empty, so it is never empty while the FIFO holds a beat.
   always_ff @(posedge clk) begin
     if (core_rst) begin
-      out_valid    <= 1'b0;
-      m_axis_tdata <= '0;
-      m_axis_tlast <= 1'b0;
-      beat_sent    <= 1'b0;
+      out_valid <= 1'b0;
+      beat_sent <= 1'b0;
     end else begin
       beat_sent <= out_take;
       if (out_load) begin
         out_valid <= count != '0 || beat_write;
       end
-      if (fifo_read) begin
-        {m_axis_tlast, m_axis_tdata} <= entries[read_pointer];
-      end else if (out_load && beat_write) begin
-        {m_axis_tlast, m_axis_tdata} <= beat_entry;
-      end
+    end
+  end
+
+  // Output data, clocked in reset as well so that it clears
+  logic out_data_load;
+  logic out_data_clk;
+
+  assign out_data_load = core_rst || fifo_read || (out_load && beat_write);
+
+  swa_clock_gate u_out_data_gate (
+    .clk       (clk),
+    .enable    (out_data_load),
+    .scan_en   (scan_en),
+    .gated_clk (out_data_clk)
+  );
+
+  always_ff @(posedge out_data_clk) begin
+    if (core_rst) begin
+      m_axis_tdata <= '0;
+      m_axis_tlast <= 1'b0;
+    end else if (fifo_read) begin
+      {m_axis_tlast, m_axis_tdata} <= entries[read_pointer];
+    end else begin
+      {m_axis_tlast, m_axis_tdata} <= beat_entry;
     end
   end
 
diff -ruN a/rtl/engine/swa_ring_ctrl.sv b/rtl/engine/swa_ring_ctrl.sv
--- a/rtl/engine/swa_ring_ctrl.sv
+++ b/rtl/engine/swa_ring_ctrl.sv
@@ -5,6 +5,7 @@
 module swa_ring_ctrl (
   input  logic              clk,
   input  logic              core_rst,
+  input  logic              scan_en,
 
   // Writes from the ingress
   input  logic              write_valid,
@@ -38,6 +39,9 @@
   logic         buffer_commit;
   logic         read_pending;
   logic [1:0]   read_bank_held;
+  logic         buffer_load;
+  logic         buffer_clk;
+  logic         read_clk;
 
   // ---------------------------------------------------------------------------
   // Write buffer
@@ -56,13 +60,20 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (write_valid & write_ready) begin
-      buffer_bank    <= write_bank;
-      buffer_slot    <= write_slot;
-      buffer_key_end <= write_key_end;
-      buffer_data    <= write_data;
-    end
+  assign buffer_load = write_valid & write_ready;
+
+  swa_clock_gate u_buffer_gate (
+    .clk       (clk),
+    .enable    (buffer_load),
+    .scan_en   (scan_en),
+    .gated_clk (buffer_clk)
+  );
+
+  always_ff @(posedge buffer_clk) begin
+    buffer_bank    <= write_bank;
+    buffer_slot    <= write_slot;
+    buffer_key_end <= write_key_end;
+    buffer_data    <= write_data;
   end
 
   always_ff @(posedge clk) begin
@@ -108,10 +119,15 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (read_pending) begin
-      read_data <= bank_rdata[read_bank_held];
-    end
+  swa_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_pending),
+    .scan_en   (scan_en),
+    .gated_clk (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
+    read_data <= bank_rdata[read_bank_held];
   end
 
 endmodule
diff -ruN a/rtl/engine/swa_sequencer.sv b/rtl/engine/swa_sequencer.sv
--- a/rtl/engine/swa_sequencer.sv
+++ b/rtl/engine/swa_sequencer.sv
@@ -9,6 +9,7 @@
 ) (
   input  logic               clk,
   input  logic               core_rst,
+  input  logic               scan_en,
 
   // Sequence control
   input  logic               seq_start,
@@ -114,10 +115,17 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (query_accept) begin
-      feed_qdata <= query_data;
-    end
+  logic query_clk;
+
+  swa_clock_gate u_query_gate (
+    .clk       (clk),
+    .enable    (query_accept),
+    .scan_en   (scan_en),
+    .gated_clk (query_clk)
+  );
+
+  always_ff @(posedge query_clk) begin
+    feed_qdata <= query_data;
   end
 
   // ---------------------------------------------------------------------------
@@ -251,14 +259,22 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (load_key) begin
-      kread_sink  <= cursor_sink;
-      kread_slot  <= cursor_key[7:0];
-      kread_first <= cursor_first;
-      kread_last  <= cursor_last;
-      kread_mask  <= cursor_mask;
-    end
+  // Key descriptors, also the clock of the value queue
+  logic key_clk;
+
+  swa_clock_gate u_key_gate (
+    .clk       (clk),
+    .enable    (load_key),
+    .scan_en   (scan_en),
+    .gated_clk (key_clk)
+  );
+
+  always_ff @(posedge key_clk) begin
+    kread_sink  <= cursor_sink;
+    kread_slot  <= cursor_key[7:0];
+    kread_first <= cursor_first;
+    kread_last  <= cursor_last;
+    kread_mask  <= cursor_mask;
   end
 
   // A ring bank word holds two chunks, so the ring is read on even phases.
@@ -385,13 +401,11 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (load_key) begin
-      queue_sink[queue_write]  <= cursor_sink;
-      queue_slot[queue_write]  <= cursor_key[7:0];
-      queue_first[queue_write] <= cursor_first;
-      queue_last[queue_write]  <= cursor_last;
-    end
+  always_ff @(posedge key_clk) begin
+    queue_sink[queue_write]  <= cursor_sink;
+    queue_slot[queue_write]  <= cursor_key[7:0];
+    queue_first[queue_write] <= cursor_first;
+    queue_last[queue_write]  <= cursor_last;
   end
 
   always_ff @(posedge clk) begin
@@ -407,13 +421,20 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (value_start) begin
-      vread_sink  <= queue_sink[queue_read];
-      vread_slot  <= queue_slot[queue_read];
-      vread_first <= queue_first[queue_read];
-      vread_last  <= queue_last[queue_read];
-    end
+  logic value_clk;
+
+  swa_clock_gate u_value_gate (
+    .clk       (clk),
+    .enable    (value_start),
+    .scan_en   (scan_en),
+    .gated_clk (value_clk)
+  );
+
+  always_ff @(posedge value_clk) begin
+    vread_sink  <= queue_sink[queue_read];
+    vread_slot  <= queue_slot[queue_read];
+    vread_first <= queue_first[queue_read];
+    vread_last  <= queue_last[queue_read];
   end
 
   assign vring_read      = vread_valid & ~vread_sink & ~vread_phase[0];
diff -ruN a/rtl/engine/swa_sink_ctrl.sv b/rtl/engine/swa_sink_ctrl.sv
--- a/rtl/engine/swa_sink_ctrl.sv
+++ b/rtl/engine/swa_sink_ctrl.sv
@@ -5,6 +5,7 @@
 module swa_sink_ctrl (
   input  logic         clk,
   input  logic         core_rst,
+  input  logic         scan_en,
 
   // Writes from the ingress
   input  logic         write_valid,
@@ -37,6 +38,9 @@
   logic         buffer_commit;
   logic         buffer_done;
   logic         read_pending;
+  logic         buffer_load;
+  logic         buffer_clk;
+  logic         read_clk;
 
   // ---------------------------------------------------------------------------
   // Write buffer
@@ -62,12 +66,19 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (write_valid & write_ready) begin
-      buffer_addr    <= {write_key, write_beat};
-      buffer_key_end <= write_key_end;
-      buffer_data    <= write_data;
-    end
+  assign buffer_load = write_valid & write_ready;
+
+  swa_clock_gate u_buffer_gate (
+    .clk       (clk),
+    .enable    (buffer_load),
+    .scan_en   (scan_en),
+    .gated_clk (buffer_clk)
+  );
+
+  always_ff @(posedge buffer_clk) begin
+    buffer_addr    <= {write_key, write_beat};
+    buffer_key_end <= write_key_end;
+    buffer_data    <= write_data;
   end
 
   always_ff @(posedge clk) begin
@@ -99,10 +110,15 @@
     end
   end
 
-  always_ff @(posedge clk) begin
-    if (read_pending) begin
-      read_data <= sram_rdata;
-    end
+  swa_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_pending),
+    .scan_en   (scan_en),
+    .gated_clk (read_clk)
+  );
+
+  always_ff @(posedge read_clk) begin
+    read_data <= sram_rdata;
   end
 
 endmodule
