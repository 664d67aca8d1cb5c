Clock gates take scan_en on their test enable (SCE) in place of test_mode, and every unit that holds a gate
passes scan_en down. In scan capture (test_mode high, scan_en low) the gates then follow their enables, so
that capture observes the enable decoders (design review, P6). In shift both pins are high, and in function
and BIST both are low, so the gates act there as before.

diff --git a/rtl/blk_sched.sv b/rtl/blk_sched.sv
index bf8838e..724218c 100644
--- a/rtl/blk_sched.sv
+++ b/rtl/blk_sched.sv
@@ -3,7 +3,7 @@ module blk_sched #(
 ) (
   input  logic clk,
   input  logic rst_n,
-  input  logic test_mode,
+  input  logic scan_en,
   input  logic blk_avail,
   input  logic [2:0] blk_chan,
   input  logic blk_half,
@@ -195,7 +195,7 @@ module blk_sched #(
   inb_clock_gate u_take_gate (
     .clk       (clk),
     .en        (take_now),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (take_clk)
   );
 
@@ -249,7 +249,7 @@ module blk_sched #(
     inb_clock_gate u_gate (
       .clk       (clk),
       .en        (coef_land_second && coef_land_second_index == 3'(word)),
-      .test_mode (test_mode),
+      .scan_en   (scan_en),
       .gclk      (word_clk)
     );
 
@@ -549,7 +549,7 @@ module blk_sched #(
     inb_clock_gate u_gate (
       .clk       (clk),
       .en        (en && context_load && context_slot == 4'(slot)),
-      .test_mode (test_mode),
+      .scan_en   (scan_en),
       .gclk      (slot_clk)
     );
 
@@ -687,14 +687,14 @@ module blk_sched #(
   inb_clock_gate u_detect_gate (
     .clk       (clk),
     .en        (detect_clock_on),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (detect_clk)
   );
 
   inb_clock_gate u_pass_gate (
     .clk       (clk),
     .en        (pass_clock_on),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (pass_clk)
   );
 
diff --git a/rtl/cfg_ring.sv b/rtl/cfg_ring.sv
index e661cf6..65c0a08 100644
--- a/rtl/cfg_ring.sv
+++ b/rtl/cfg_ring.sv
@@ -11,7 +11,7 @@ module cfg_ring (
   input  logic         core_rst_n,
   input  logic         core_hold,
   input  logic         core_clear,
-  input  logic         test_mode,
+  input  logic         scan_en,
   output logic [511:0] cfg_word,
   output logic         coef_pending,
   output logic [2:0]   coef_chan,
@@ -253,7 +253,7 @@ module cfg_ring (
   inb_clock_gate u_copy_gate (
     .clk       (core_clk),
     .en        (copy_take),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (copy_clk)
   );
 
diff --git a/rtl/fmt_tx.sv b/rtl/fmt_tx.sv
index a595563..6e4483c 100644
--- a/rtl/fmt_tx.sv
+++ b/rtl/fmt_tx.sv
@@ -3,7 +3,7 @@ module fmt_tx (
   input  logic rst_n,
   input  logic core_hold,
   input  logic core_clear,
-  input  logic test_mode,
+  input  logic scan_en,
   input  logic tx_avail,
   input  logic [2:0] tx_chan,
   output logic tx_req,
@@ -85,7 +85,7 @@ module fmt_tx (
     .WIDTH     (24),
     .ADDR_BITS (FIFO_ADDR_BITS)
   ) u_fifo (
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .wr_clk    (clk),
     .wr_hold   (core_hold),
     .wr_clear  (core_clear),
diff --git a/rtl/hist_ctrl.sv b/rtl/hist_ctrl.sv
index 01a2c91..29d2eb8 100644
--- a/rtl/hist_ctrl.sv
+++ b/rtl/hist_ctrl.sv
@@ -1,7 +1,7 @@
 module hist_ctrl (
   input  logic clk,
   input  logic rst_n,
-  input  logic test_mode,
+  input  logic scan_en,
   input  logic fifo_valid,
   input  logic [27:0] fifo_data,
   output logic fifo_pop,
@@ -256,7 +256,7 @@ module hist_ctrl (
   inb_clock_gate u_unsent_gate (
     .clk       (clk),
     .en        (blk_done),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (unsent_clk)
   );
 
diff --git a/rtl/inb_clock_gate.sv b/rtl/inb_clock_gate.sv
index b2a7c8d..a248430 100644
--- a/rtl/inb_clock_gate.sv
+++ b/rtl/inb_clock_gate.sv
@@ -1,14 +1,14 @@
 module inb_clock_gate (
   input  logic clk,
   input  logic en,
-  input  logic test_mode,
+  input  logic scan_en,
   output logic gclk
 );
 
   sg13g2_slgcp_1 u_gate (
     .CLK  (clk),
     .GATE (en),
-    .SCE  (test_mode),
+    .SCE  (scan_en),
     .GCLK (gclk)
   );
 
diff --git a/rtl/inb_core.sv b/rtl/inb_core.sv
index f35a372..a2a82f0 100644
--- a/rtl/inb_core.sv
+++ b/rtl/inb_core.sv
@@ -24,9 +24,9 @@ module inb_core #(
   input  logic ring_update,
   output logic ring_sdo,
   input  logic test_mode,
-  // scan_en and scan_in reach the chains only when the flow stitches them
+  input  logic scan_en,
+  // scan_in reaches the chains only when the flow stitches them
   /* verilator lint_off UNUSEDSIGNAL */
-  (* keep *) input logic scan_en,
   (* keep *) input logic [1:0] scan_in,
   /* verilator lint_on UNUSEDSIGNAL */
   output logic [1:0] scan_out,
@@ -217,7 +217,7 @@ module inb_core #(
   );
 
   smp_fifo u_smp_fifo (
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .wr_clk    (if_clk),
     .wr_hold   (if_cross_hold),
     .wr_clear  (if_cross_clear),
@@ -236,7 +236,7 @@ module inb_core #(
   hist_ctrl u_hist_ctrl (
     .clk           (core_clk),
     .rst_n         (core_rst_sync_n),
-    .test_mode     (test_mode),
+    .scan_en       (scan_en),
     .fifo_valid    (fifo_valid),
     .fifo_data     (fifo_data),
     .fifo_pop      (fifo_pop),
@@ -282,7 +282,7 @@ module inb_core #(
   ) u_blk_sched (
     .clk           (core_clk),
     .rst_n         (core_rst_sync_n),
-    .test_mode     (test_mode),
+    .scan_en       (scan_en),
     .blk_avail     (blk_avail),
     .blk_chan      (blk_chan),
     .blk_half      (blk_half),
@@ -341,7 +341,7 @@ module inb_core #(
     .rst_n      (core_rst_sync_n),
     .core_hold  (core_cross_hold),
     .core_clear (core_cross_clear),
-    .test_mode  (test_mode),
+    .scan_en    (scan_en),
     .tx_avail   (tx_avail),
     .tx_chan    (tx_chan),
     .tx_req     (tx_req),
@@ -376,7 +376,7 @@ module inb_core #(
     .core_rst_n   (core_rst_sync_n),
     .core_hold    (core_ring_hold),
     .core_clear   (core_ring_clear),
-    .test_mode    (test_mode),
+    .scan_en      (scan_en),
     .cfg_word     (cfg_word),
     .coef_pending (coef_pending),
     .coef_chan    (coef_chan),
@@ -431,7 +431,7 @@ module inb_core #(
     .din       (hist_din[31:0]),
     .dout      (hist_dout[31:0]),
     .func_off  (func_off),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .bist_en   (bist_en[0]),
     .bist_men  (bist_men[0]),
     .bist_wen  (bist_wen),
@@ -450,7 +450,7 @@ module inb_core #(
     .din       (hist_din[63:32]),
     .dout      (hist_dout[63:32]),
     .func_off  (func_off),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .bist_en   (bist_en[1]),
     .bist_men  (bist_men[1]),
     .bist_wen  (bist_wen),
@@ -469,7 +469,7 @@ module inb_core #(
     .din       (hist_din[95:64]),
     .dout      (hist_dout[95:64]),
     .func_off  (func_off),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .bist_en   (bist_en[2]),
     .bist_men  (bist_men[2]),
     .bist_wen  (bist_wen),
@@ -488,7 +488,7 @@ module inb_core #(
     .din       (hist_din[127:96]),
     .dout      (hist_dout[127:96]),
     .func_off  (func_off),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .bist_en   (bist_en[3]),
     .bist_men  (bist_men[3]),
     .bist_wen  (bist_wen),
@@ -507,7 +507,7 @@ module inb_core #(
     .din       (hist_din[159:128]),
     .dout      (hist_dout[159:128]),
     .func_off  (func_off),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .bist_en   (bist_en[4]),
     .bist_men  (bist_men[4]),
     .bist_wen  (bist_wen),
@@ -526,7 +526,7 @@ module inb_core #(
     .din       (hist_din[191:160]),
     .dout      (hist_dout[191:160]),
     .func_off  (func_off),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .bist_en   (bist_en[5]),
     .bist_men  (bist_men[5]),
     .bist_wen  (bist_wen),
@@ -545,7 +545,7 @@ module inb_core #(
     .din       (hist_din[223:192]),
     .dout      (hist_dout[223:192]),
     .func_off  (func_off),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .bist_en   (bist_en[6]),
     .bist_men  (bist_men[6]),
     .bist_wen  (bist_wen),
@@ -564,7 +564,7 @@ module inb_core #(
     .din       (hist_din[255:224]),
     .dout      (hist_dout[255:224]),
     .func_off  (func_off),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .bist_en   (bist_en[7]),
     .bist_men  (bist_men[7]),
     .bist_wen  (bist_wen),
@@ -583,7 +583,7 @@ module inb_core #(
     .din       (wb0_din),
     .dout      (wb0_dout),
     .func_off  (func_off),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .bist_en   (bist_en[8]),
     .bist_men  (bist_men[8]),
     .bist_wen  (bist_wen),
@@ -602,7 +602,7 @@ module inb_core #(
     .din       (wb1_din),
     .dout      (wb1_dout),
     .func_off  (func_off),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .bist_en   (bist_en[9]),
     .bist_men  (bist_men[9]),
     .bist_wen  (bist_wen),
@@ -621,7 +621,7 @@ module inb_core #(
     .din       (ers_din),
     .dout      (ers_dout),
     .func_off  (func_off),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .bist_en   (bist_en[10]),
     .bist_men  (bist_men[10]),
     .bist_wen  (bist_wen),
@@ -640,7 +640,7 @@ module inb_core #(
     .din       (coef_din),
     .dout      (coef_dout),
     .func_off  (func_off),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .bist_en   (bist_en[11]),
     .bist_men  (bist_men[11]),
     .bist_wen  (bist_wen),
diff --git a/rtl/inb_sram_256x32.sv b/rtl/inb_sram_256x32.sv
index 3317809..16d4483 100644
--- a/rtl/inb_sram_256x32.sv
+++ b/rtl/inb_sram_256x32.sv
@@ -8,7 +8,7 @@ module inb_sram_256x32 (
   input  logic [31:0] din,
   output logic [31:0] dout,
   input  logic func_off,
-  input  logic test_mode,
+  input  logic scan_en,
   input  logic bist_en,
   input  logic bist_men,
   input  logic bist_wen,
@@ -44,7 +44,7 @@ module inb_sram_256x32 (
 
   inb_sram_read #(.WIDTH(32)) u_read (
     .clk        (clk),
-    .test_mode  (test_mode),
+    .scan_en    (scan_en),
     .macro_men  (macro_men),
     .ren        (ren),
     .bist_en    (bist_en),
diff --git a/rtl/inb_sram_512x32.sv b/rtl/inb_sram_512x32.sv
index 8ac898c..0b3499a 100644
--- a/rtl/inb_sram_512x32.sv
+++ b/rtl/inb_sram_512x32.sv
@@ -8,7 +8,7 @@ module inb_sram_512x32 (
   input  logic [31:0] din,
   output logic [31:0] dout,
   input  logic func_off,
-  input  logic test_mode,
+  input  logic scan_en,
   input  logic bist_en,
   input  logic bist_men,
   input  logic bist_wen,
@@ -44,7 +44,7 @@ module inb_sram_512x32 (
 
   inb_sram_read #(.WIDTH(32)) u_read (
     .clk        (clk),
-    .test_mode  (test_mode),
+    .scan_en    (scan_en),
     .macro_men  (macro_men),
     .ren        (ren),
     .bist_en    (bist_en),
diff --git a/rtl/inb_sram_64x64.sv b/rtl/inb_sram_64x64.sv
index 38b8da1..cc6bab5 100644
--- a/rtl/inb_sram_64x64.sv
+++ b/rtl/inb_sram_64x64.sv
@@ -8,7 +8,7 @@ module inb_sram_64x64 (
   input  logic [63:0] din,
   output logic [63:0] dout,
   input  logic func_off,
-  input  logic test_mode,
+  input  logic scan_en,
   input  logic bist_en,
   input  logic bist_men,
   input  logic bist_wen,
@@ -44,7 +44,7 @@ module inb_sram_64x64 (
 
   inb_sram_read #(.WIDTH(64)) u_read (
     .clk        (clk),
-    .test_mode  (test_mode),
+    .scan_en    (scan_en),
     .macro_men  (macro_men),
     .ren        (ren),
     .bist_en    (bist_en),
diff --git a/rtl/inb_sram_read.sv b/rtl/inb_sram_read.sv
index b3615e7..53c06be 100644
--- a/rtl/inb_sram_read.sv
+++ b/rtl/inb_sram_read.sv
@@ -2,7 +2,7 @@ module inb_sram_read #(
   parameter int WIDTH = 32
 ) (
   input  logic clk,
-  input  logic test_mode,
+  input  logic scan_en,
   input  logic macro_men,
   input  logic ren,
   input  logic bist_en,
@@ -26,7 +26,7 @@ module inb_sram_read #(
   inb_clock_gate u_gate (
     .clk       (clk),
     .en        (macro_read),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .gclk      (read_clk)
   );
 
diff --git a/rtl/smp_fifo.sv b/rtl/smp_fifo.sv
index 35f9365..1dd9cbd 100644
--- a/rtl/smp_fifo.sv
+++ b/rtl/smp_fifo.sv
@@ -2,7 +2,7 @@ module smp_fifo #(
   parameter int WIDTH = 28,
   parameter int ADDR_BITS = 4
 ) (
-  input  logic test_mode,
+  input  logic scan_en,
   input  logic wr_clk,
   input  logic wr_hold,
   input  logic wr_clear,
@@ -46,7 +46,7 @@ module smp_fifo #(
     inb_clock_gate u_gate (
       .clk       (wr_clk),
       .en        (wr_take && wr_binary[ADDR_BITS-1:0] == ADDR_BITS'(word)),
-      .test_mode (test_mode),
+      .scan_en   (scan_en),
       .gclk      (word_clk)
     );
 
