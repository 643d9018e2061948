# ----------------------------------------------------------------------------
# wide_rtl.patch : ring buffers in two 256x256 SRAMs each
# ----------------------------------------------------------------------------

diff -ruN a/rtl/engine/swa_engine.sv b/rtl/engine/swa_engine.sv
--- a/rtl/engine/swa_engine.sv
+++ b/rtl/engine/swa_engine.sv
@@ -203,26 +203,27 @@
   logic [1:0]          kring_read_bank;
   logic [7:0]          kring_read_slot;
   logic [127:0]        kring_read_data;
-  logic [3:0]          kring_bank_ce;
-  logic [3:0]          kring_bank_we;
-  logic [3:0][7:0]     kring_bank_addr;
-  logic [127:0]        kring_bank_wdata;
-  logic [3:0][127:0]   kring_bank_rdata;
+  logic [1:0]          kring_bank_ce;
+  logic [1:0]          kring_bank_we;
+  logic [1:0][7:0]     kring_bank_addr;
+  logic [255:0]        kring_bank_wdata;
+  logic [1:0][255:0]   kring_bank_rdata;
   logic                vring_read;
   logic [1:0]          vring_read_bank;
   logic [7:0]          vring_read_slot;
   logic [127:0]        vring_read_data;
-  logic [3:0]          vring_bank_ce;
-  logic [3:0]          vring_bank_we;
-  logic [3:0][7:0]     vring_bank_addr;
-  logic [127:0]        vring_bank_wdata;
-  logic [3:0][127:0]   vring_bank_rdata;
+  logic [1:0]          vring_bank_ce;
+  logic [1:0]          vring_bank_we;
+  logic [1:0][7:0]     vring_bank_addr;
+  logic [255:0]        vring_bank_wdata;
+  logic [1:0][255:0]   vring_bank_rdata;
 
   swa_ring_ctrl u_kring_ctrl (
     .clk           (clk),
     .core_rst      (core_rst),
+    .seq_start     (seq_start),
     .write_valid   (kring_write),
-    .write_bank    (write_beat),
+    .write_beat    (write_beat),
     .write_slot    (write_slot),
     .write_key_end (write_key_end),
     .write_data    (write_data),
@@ -243,8 +244,9 @@
   swa_ring_ctrl u_vring_ctrl (
     .clk           (clk),
     .core_rst      (core_rst),
+    .seq_start     (seq_start),
     .write_valid   (vring_write),
-    .write_bank    (write_beat),
+    .write_beat    (write_beat),
     .write_slot    (write_slot),
     .write_key_end (write_key_end),
     .write_data    (write_data),
@@ -262,7 +264,7 @@
     .bank_rdata    (vring_bank_rdata)
   );
 
-  swa_sram_256x128 u_kring_bank_0 (
+  swa_sram_256x256 u_kring_bank_0 (
     .clk     (clk),
     .scan_en (scan_en),
     .ce      (kring_bank_ce[0]),
@@ -272,7 +274,7 @@
     .rdata   (kring_bank_rdata[0])
   );
 
-  swa_sram_256x128 u_kring_bank_1 (
+  swa_sram_256x256 u_kring_bank_1 (
     .clk     (clk),
     .scan_en (scan_en),
     .ce      (kring_bank_ce[1]),
@@ -282,27 +284,7 @@
     .rdata   (kring_bank_rdata[1])
   );
 
-  swa_sram_256x128 u_kring_bank_2 (
-    .clk     (clk),
-    .scan_en (scan_en),
-    .ce      (kring_bank_ce[2]),
-    .we      (kring_bank_we[2]),
-    .addr    (kring_bank_addr[2]),
-    .wdata   (kring_bank_wdata),
-    .rdata   (kring_bank_rdata[2])
-  );
-
-  swa_sram_256x128 u_kring_bank_3 (
-    .clk     (clk),
-    .scan_en (scan_en),
-    .ce      (kring_bank_ce[3]),
-    .we      (kring_bank_we[3]),
-    .addr    (kring_bank_addr[3]),
-    .wdata   (kring_bank_wdata),
-    .rdata   (kring_bank_rdata[3])
-  );
-
-  swa_sram_256x128 u_vring_bank_0 (
+  swa_sram_256x256 u_vring_bank_0 (
     .clk     (clk),
     .scan_en (scan_en),
     .ce      (vring_bank_ce[0]),
@@ -312,7 +294,7 @@
     .rdata   (vring_bank_rdata[0])
   );
 
-  swa_sram_256x128 u_vring_bank_1 (
+  swa_sram_256x256 u_vring_bank_1 (
     .clk     (clk),
     .scan_en (scan_en),
     .ce      (vring_bank_ce[1]),
@@ -322,26 +304,6 @@
     .rdata   (vring_bank_rdata[1])
   );
 
-  swa_sram_256x128 u_vring_bank_2 (
-    .clk     (clk),
-    .scan_en (scan_en),
-    .ce      (vring_bank_ce[2]),
-    .we      (vring_bank_we[2]),
-    .addr    (vring_bank_addr[2]),
-    .wdata   (vring_bank_wdata),
-    .rdata   (vring_bank_rdata[2])
-  );
-
-  swa_sram_256x128 u_vring_bank_3 (
-    .clk     (clk),
-    .scan_en (scan_en),
-    .ce      (vring_bank_ce[3]),
-    .we      (vring_bank_we[3]),
-    .addr    (vring_bank_addr[3]),
-    .wdata   (vring_bank_wdata),
-    .rdata   (vring_bank_rdata[3])
-  );
-
   // ==========================================================================
   // K and V sinks
   // ==========================================================================
diff -ruN a/rtl/engine/swa_ring_ctrl.sv b/rtl/engine/swa_ring_ctrl.sv
--- a/rtl/engine/swa_ring_ctrl.sv
+++ b/rtl/engine/swa_ring_ctrl.sv
@@ -1,14 +1,15 @@
 // ----------------------------------------------------------------------------
-// swa_ring_ctrl.sv : four-bank key or value ring controller
+// swa_ring_ctrl.sv : two-bank key or value ring controller
 // ----------------------------------------------------------------------------
 
 module swa_ring_ctrl (
   input  logic              clk,
   input  logic              core_rst,
+  input  logic              seq_start,
 
   // Writes from the ingress
   input  logic              write_valid,
-  input  logic [1:0]        write_bank,
+  input  logic [1:0]        write_beat,
   input  logic [7:0]        write_slot,
   input  logic              write_key_end,
   input  logic [127:0]      write_data,
@@ -23,19 +24,20 @@
   output logic [127:0]      read_data,
 
   // Bank ports
-  output logic [3:0]        bank_ce,
-  output logic [3:0]        bank_we,
-  output logic [3:0][7:0]   bank_addr,
-  output logic [127:0]      bank_wdata,
-  input  logic [3:0][127:0] bank_rdata
+  output logic [1:0]        bank_ce,
+  output logic [1:0]        bank_we,
+  output logic [1:0][7:0]   bank_addr,
+  output logic [255:0]      bank_wdata,
+  input  logic [1:0][255:0] bank_rdata
 );
 
+  logic         second_beat;
+  logic         write_blocked;
+  logic         beat_hold;
+  logic         word_commit;
   logic         buffer_valid;
-  logic [1:0]   buffer_bank;
   logic [7:0]   buffer_slot;
-  logic         buffer_key_end;
   logic [127:0] buffer_data;
-  logic         buffer_commit;
   logic         read_pending;
   logic [1:0]   read_bank_held;
 
@@ -43,25 +45,34 @@
   // Write buffer
   // ---------------------------------------------------------------------------
 
-  // Reads win, so a beat for the bank being read waits one cycle here.
-  assign buffer_commit = buffer_valid & ~(read_enable & (read_bank == buffer_bank));
-  assign write_ready   = ~buffer_valid | buffer_commit;
-  assign write_busy    = buffer_valid;
+  // Beats 2c and 2c + 1 form one word of bank c. The first waits in the
+  // buffer, and the second is taken only in a cycle without a read of bank c,
+  // in which the whole word is written.
+  assign second_beat   = write_beat[0];
+  assign write_blocked = read_enable & (read_bank[1] == write_beat[1]);
+  assign write_ready   = second_beat ? ~write_blocked : ~buffer_valid;
+  assign beat_hold     = write_valid & write_ready & ~second_beat;
+  assign word_commit   = write_valid & write_ready & second_beat;
 
+  // A held beat is never a pending write, so START is not held back by one.
+  assign write_busy = 1'b0;
+
+  // A START empties the buffer, so a beat left by a dropped sequence can
+  // neither wait for ever nor pair with the next sequence.
   always_ff @(posedge clk) begin
-    if (core_rst) begin
+    if (core_rst | seq_start) begin
+      buffer_valid <= 1'b0;
+    end else if (beat_hold) begin
+      buffer_valid <= 1'b1;
+    end else if (word_commit) begin
       buffer_valid <= 1'b0;
-    end else if (write_ready) begin
-      buffer_valid <= write_valid;
     end
   end
 
   always_ff @(posedge clk) begin
-    if (write_valid & write_ready) begin
-      buffer_bank    <= write_bank;
-      buffer_slot    <= write_slot;
-      buffer_key_end <= write_key_end;
-      buffer_data    <= write_data;
+    if (beat_hold) begin
+      buffer_slot <= write_slot;
+      buffer_data <= write_data;
     end
   end
 
@@ -69,7 +80,7 @@
     if (core_rst) begin
       key_written <= 1'b0;
     end else begin
-      key_written <= buffer_commit & buffer_key_end;
+      key_written <= word_commit & write_key_end;
     end
   end
 
@@ -78,15 +89,15 @@
   // ---------------------------------------------------------------------------
 
   always_comb begin
-    for (int bank = 0; bank < 4; bank++) begin
-      bank_ce[bank]   = (read_enable & (read_bank == 2'(bank)))
-                      | (buffer_commit & (buffer_bank == 2'(bank)));
-      bank_we[bank]   = buffer_commit & (buffer_bank == 2'(bank));
-      bank_addr[bank] = (read_enable & (read_bank == 2'(bank))) ? read_slot : buffer_slot;
+    for (int bank = 0; bank < 2; bank++) begin
+      bank_ce[bank]   = (read_enable & (read_bank[1] == 1'(bank)))
+                      | (word_commit & (write_beat[1] == 1'(bank)));
+      bank_we[bank]   = word_commit & (write_beat[1] == 1'(bank));
+      bank_addr[bank] = (read_enable & (read_bank[1] == 1'(bank))) ? read_slot : buffer_slot;
     end
   end
 
-  assign bank_wdata = buffer_data;
+  assign bank_wdata = {write_data, buffer_data};
 
   // ---------------------------------------------------------------------------
   // Bank multiplexer and read register
@@ -110,8 +121,38 @@
 
   always_ff @(posedge clk) begin
     if (read_pending) begin
-      read_data <= bank_rdata[read_bank_held];
+      if (read_bank_held[0]) begin
+        read_data <= bank_rdata[read_bank_held[1]][255:128];
+      end else begin
+        read_data <= bank_rdata[read_bank_held[1]][127:0];
+      end
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Checks
+  // ---------------------------------------------------------------------------
+
+  logic buffer_bank;
+
+  always_ff @(posedge clk) begin
+    if (beat_hold) begin
+      buffer_bank <= write_beat[1];
     end
   end
 
+  // Checks start after a sustained reset
+  bit reset_seen;
+
+  swa_check_enable u_check_enable (
+    .clk    (clk),
+    .rst    (core_rst),
+    .enable (reset_seen)
+  );
+
+  a_word_pairs : assert property (
+    @(posedge clk) disable iff (core_rst !== 1'b0 || !reset_seen)
+    word_commit |-> buffer_valid && (buffer_slot == write_slot) && (buffer_bank == write_beat[1])
+  );
+
 endmodule
diff -ruN a/rtl/lib/swa_sram_256x128.sv b/rtl/lib/swa_sram_256x128.sv
--- a/rtl/lib/swa_sram_256x128.sv
+++ b/rtl/lib/swa_sram_256x128.sv	1970-01-01 00:00:00.000000000 +0000
@@ -1,29 +0,0 @@
-// ----------------------------------------------------------------------------
-// swa_sram_256x128.sv : ring bank SRAM wrapper
-// ----------------------------------------------------------------------------
-
-module swa_sram_256x128 (
-  input  logic         clk,
-  input  logic         scan_en,
-  input  logic         ce,
-  input  logic         we,
-  input  logic [7:0]   addr,
-  input  logic [127:0] wdata,
-  output logic [127:0] rdata
-);
-
-  // The macro is not on a scan chain, so it is kept idle while the chains shift.
-  logic ce_gated;
-
-  assign ce_gated = ce & ~scan_en;
-
-  fakeram_256x128 u_macro (
-    .rd_out  (rdata),
-    .addr_in (addr),
-    .we_in   (we),
-    .wd_in   (wdata),
-    .clk     (clk),
-    .ce_in   (ce_gated)
-  );
-
-endmodule
diff -ruN a/rtl/lib/swa_sram_256x256.sv b/rtl/lib/swa_sram_256x256.sv
--- a/rtl/lib/swa_sram_256x256.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/lib/swa_sram_256x256.sv
@@ -0,0 +1,29 @@
+// ----------------------------------------------------------------------------
+// swa_sram_256x256.sv : wide ring bank SRAM wrapper
+// ----------------------------------------------------------------------------
+
+module swa_sram_256x256 (
+  input  logic         clk,
+  input  logic         scan_en,
+  input  logic         ce,
+  input  logic         we,
+  input  logic [7:0]   addr,
+  input  logic [255:0] wdata,
+  output logic [255:0] rdata
+);
+
+  // The macro is not on a scan chain, so it is kept idle while the chains shift.
+  logic ce_gated;
+
+  assign ce_gated = ce & ~scan_en;
+
+  fakeram7_256x256 u_macro (
+    .rd_out  (rdata),
+    .addr_in (addr),
+    .we_in   (we),
+    .wd_in   (wdata),
+    .clk     (clk),
+    .ce_in   (ce_gated)
+  );
+
+endmodule
