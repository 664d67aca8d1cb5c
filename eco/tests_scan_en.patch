The tests that instantiate a unit with a clock gate connect scan_en where the units of the RTL patch take it in
place of test_mode: the unit testbenches and the read-register proof's wrapper and checker. The clock gate's
own bench drives scan_en as its test enable.


diff --git a/tests/formal/read_gate_check.sv b/tests/formal/read_gate_check.sv
index 15ffe11..284f4f7 100644
--- a/tests/formal/read_gate_check.sv
+++ b/tests/formal/read_gate_check.sv
@@ -9,7 +9,7 @@ module read_gate_check #(
   input  logic [$clog2(WORDS)-1:0] addr,
   input  logic [DATA_BITS-1:0] din,
   input  logic func_off,
-  input  logic test_mode,
+  input  logic scan_en,
   input  logic bist_en,
   input  logic bist_men,
   input  logic bist_wen,
diff --git a/tests/formal/read_gate_tap.sv b/tests/formal/read_gate_tap.sv
index 6a47bda..291f64c 100644
--- a/tests/formal/read_gate_tap.sv
+++ b/tests/formal/read_gate_tap.sv
@@ -12,7 +12,7 @@ module read_gate_tap #(
   output logic [DATA_BITS-1:0] dout,
   output logic [DATA_BITS-1:0] macro_dout,
   input  logic func_off,
-  input  logic test_mode,
+  input  logic scan_en,
   input  logic bist_en,
   input  logic bist_men,
   input  logic bist_wen,
diff --git a/tests/unit/blanker_tb.sv b/tests/unit/blanker_tb.sv
index e5e7558..e4d0644 100644
--- a/tests/unit/blanker_tb.sv
+++ b/tests/unit/blanker_tb.sv
@@ -26,7 +26,7 @@ module blanker_tb;
   inb_clock_gate u_gate (
     .clk       (clk),
     .en        (en),
-    .test_mode (1'b0),
+    .scan_en   (1'b0),
     .gclk      (gclk)
   );
 
diff --git a/tests/unit/blk_sched_tb.sv b/tests/unit/blk_sched_tb.sv
index 6624871..460d2af 100644
--- a/tests/unit/blk_sched_tb.sv
+++ b/tests/unit/blk_sched_tb.sv
@@ -4,7 +4,7 @@ module blk_sched_tb;
 
   logic clk = 1'b0;
   logic rst_n = 1'b0;
-  logic test_mode = 1'b0;
+  logic scan_en = 1'b0;
 
   always #4.237 clk = !clk;
 
@@ -66,22 +66,22 @@ module blk_sched_tb;
 
   inb_sram_256x32 u_wb_0 (
     .clk (clk), .rst_n (rst_n), .men (wb0_men), .wen (wb0_wen), .ren (wb0_ren), .addr (wb0_addr), .din (wb0_din), .dout (wb0_dout),
-    .func_off (1'b0), .test_mode (test_mode), .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr ('0), .bist_din ('0)
+    .func_off (1'b0), .scan_en   (scan_en), .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr ('0), .bist_din ('0)
   );
 
   inb_sram_256x32 u_wb_1 (
     .clk (clk), .rst_n (rst_n), .men (wb1_men), .wen (wb1_wen), .ren (wb1_ren), .addr (wb1_addr), .din (wb1_din), .dout (wb1_dout),
-    .func_off (1'b0), .test_mode (test_mode), .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr ('0), .bist_din ('0)
+    .func_off (1'b0), .scan_en   (scan_en), .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr ('0), .bist_din ('0)
   );
 
   inb_sram_256x32 u_ers (
     .clk (clk), .rst_n (rst_n), .men (ers_men), .wen (ers_wen), .ren (ers_ren), .addr (ers_addr), .din (ers_din), .dout (ers_dout),
-    .func_off (1'b0), .test_mode (test_mode), .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr ('0), .bist_din ('0)
+    .func_off (1'b0), .scan_en   (scan_en), .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr ('0), .bist_din ('0)
   );
 
   inb_sram_64x64 u_coef (
     .clk (clk), .rst_n (rst_n), .men (coef_men), .wen (coef_wen), .ren (coef_ren), .addr (coef_addr), .din (coef_din), .dout (coef_dout),
-    .func_off (1'b0), .test_mode (test_mode), .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr ('0), .bist_din ('0)
+    .func_off (1'b0), .scan_en   (scan_en), .bist_en (1'b0), .bist_men (1'b0), .bist_wen (1'b0), .bist_ren (1'b0), .bist_addr ('0), .bist_din ('0)
   );
 
   int errors = 0;
diff --git a/tests/unit/cfg_ring_tb.sv b/tests/unit/cfg_ring_tb.sv
index 678bf2f..58382de 100644
--- a/tests/unit/cfg_ring_tb.sv
+++ b/tests/unit/cfg_ring_tb.sv
@@ -14,7 +14,7 @@ module cfg_ring_tb;
   logic core_rst_raw_n = 1'b0;
   logic ring_rst_n;
   logic core_rst_n;
-  logic test_mode = 1'b0;
+  logic scan_en = 1'b0;
   logic ring_hold;
   logic ring_clear;
   logic core_hold;
diff --git a/tests/unit/fmt_tx_tb.sv b/tests/unit/fmt_tx_tb.sv
index ac9b774..bd16375 100644
--- a/tests/unit/fmt_tx_tb.sv
+++ b/tests/unit/fmt_tx_tb.sv
@@ -51,7 +51,7 @@ module fmt_tx_tb;
     .rst_n      (core_rst_sync_n),
     .core_hold  (core_hold),
     .core_clear (core_clear),
-    .test_mode  (test_mode),
+    .scan_en    (test_mode),
     .tx_avail   (tx_avail),
     .tx_chan    (tx_chan),
     .tx_req     (tx_req),
diff --git a/tests/unit/hist_ctrl_tb.sv b/tests/unit/hist_ctrl_tb.sv
index 0fed7fd..1d55ffe 100644
--- a/tests/unit/hist_ctrl_tb.sv
+++ b/tests/unit/hist_ctrl_tb.sv
@@ -4,7 +4,7 @@ module hist_ctrl_tb;
 
   logic clk = 1'b0;
   logic rst_n = 1'b0;
-  logic test_mode = 1'b0;
+  logic scan_en = 1'b0;
   logic fifo_valid;
   logic [27:0] fifo_data;
   logic fifo_pop;
@@ -55,7 +55,7 @@ module hist_ctrl_tb;
       .din       (hist_din[32*c +: 32]),
       .dout      (hist_dout[32*c +: 32]),
       .func_off  (1'b0),
-      .test_mode (test_mode),
+      .scan_en   (scan_en),
       .bist_en   (1'b0),
       .bist_men  (1'b0),
       .bist_wen  (1'b0),
diff --git a/tests/unit/imp_detect_tb.sv b/tests/unit/imp_detect_tb.sv
index e06391e..11daa13 100644
--- a/tests/unit/imp_detect_tb.sv
+++ b/tests/unit/imp_detect_tb.sv
@@ -29,7 +29,7 @@ module imp_detect_tb;
   inb_clock_gate u_gate (
     .clk       (clk),
     .en        (en),
-    .test_mode (1'b0),
+    .scan_en   (1'b0),
     .gclk      (gclk)
   );
 
diff --git a/tests/unit/inb_clock_gate_tb.sv b/tests/unit/inb_clock_gate_tb.sv
index d742469..a9a42b5 100644
--- a/tests/unit/inb_clock_gate_tb.sv
+++ b/tests/unit/inb_clock_gate_tb.sv
@@ -2,7 +2,7 @@ module inb_clock_gate_tb;
 
   logic clk = 1'b0;
   logic en = 1'b0;
-  logic test_mode = 1'b0;
+  logic scan_en = 1'b0;
   logic gclk;
   int gated_edges = 0;
   int expect_edges = 0;
@@ -18,12 +18,12 @@ module inb_clock_gate_tb;
 
   // the enable changes after the rising edge and acts at the next one
   always @(posedge clk) begin
-    if (en || test_mode) begin
+    if (en || scan_en) begin
       expect_edges++;
     end
     #1;
     en <= ($urandom_range(2) == 0);
-    test_mode <= ($urandom_range(9) == 0);
+    scan_en <= ($urandom_range(9) == 0);
   end
 
   always @(negedge clk) begin
diff --git a/tests/unit/mbist_tb.sv b/tests/unit/mbist_tb.sv
index 95a3b11..8684e31 100644
--- a/tests/unit/mbist_tb.sv
+++ b/tests/unit/mbist_tb.sv
@@ -9,7 +9,7 @@ module mbist_tb;
   logic clk = 1'b0;
   logic rst_n = 1'b0;
   logic bist_mode = 1'b0;
-  logic test_mode = 1'b0;
+  logic scan_en = 1'b0;
   logic eng_idle;
   logic fmt_idle;
   logic intake_stop;
@@ -55,7 +55,7 @@ module mbist_tb;
       .din       (32'd0),
       .dout      (hist_dout[32*c +: 32]),
       .func_off  (func_off),
-      .test_mode (test_mode),
+      .scan_en   (scan_en),
       .bist_en   (bist_en[c]),
       .bist_men  (bist_men[c]),
       .bist_wen  (bist_wen),
@@ -75,7 +75,7 @@ module mbist_tb;
     .din       (32'd0),
     .dout      (wb0_dout),
     .func_off  (func_off),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .bist_en   (bist_en[8]),
     .bist_men  (bist_men[8]),
     .bist_wen  (bist_wen),
@@ -94,7 +94,7 @@ module mbist_tb;
     .din       (32'd0),
     .dout      (wb1_dout),
     .func_off  (func_off),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .bist_en   (bist_en[9]),
     .bist_men  (bist_men[9]),
     .bist_wen  (bist_wen),
@@ -113,7 +113,7 @@ module mbist_tb;
     .din       (32'd0),
     .dout      (ers_dout),
     .func_off  (func_off),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .bist_en   (bist_en[10]),
     .bist_men  (bist_men[10]),
     .bist_wen  (bist_wen),
@@ -132,7 +132,7 @@ module mbist_tb;
     .din       (64'd0),
     .dout      (coef_dout),
     .func_off  (func_off),
-    .test_mode (test_mode),
+    .scan_en   (scan_en),
     .bist_en   (bist_en[11]),
     .bist_men  (bist_men[11]),
     .bist_wen  (bist_wen),
diff --git a/tests/unit/pass_chain_tb.sv b/tests/unit/pass_chain_tb.sv
index 6712423..9123e40 100644
--- a/tests/unit/pass_chain_tb.sv
+++ b/tests/unit/pass_chain_tb.sv
@@ -16,7 +16,7 @@ module pass_chain_tb;
   inb_clock_gate u_gate (
     .clk(clk),
     .en(en),
-    .test_mode(1'b0),
+    .scan_en  (1'b0),
     .gclk(gclk)
   );
 
diff --git a/tests/unit/smp_rx_tb.sv b/tests/unit/smp_rx_tb.sv
index 14f56ae..d6a7d0d 100644
--- a/tests/unit/smp_rx_tb.sv
+++ b/tests/unit/smp_rx_tb.sv
@@ -60,7 +60,7 @@ module smp_rx_tb;
   );
 
   smp_fifo dut_fifo (
-    .test_mode (test_mode),
+    .scan_en   (test_mode),
     .wr_clk   (if_clk),
     .wr_hold  (if_hold),
     .wr_clear (if_clear),
