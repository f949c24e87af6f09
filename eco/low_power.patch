--- a/rtl/mbrc.sv
+++ b/rtl/mbrc.sv
@@ -128,6 +128,7 @@
     .rx_arst_n        (rx_rst_n[0]),
     .core_clk         (core_clk),
     .core_rst_n       (core_reset_n),
+    .scan_en          (scan_en),
     .rf_wen           (rf_wen[0]),
     .rf_waddr         (rf_waddr[0]),
     .rf_wdata         (rf_wdata[0]),
@@ -170,6 +171,7 @@
     .rx_arst_n        (rx_rst_n[1]),
     .core_clk         (core_clk),
     .core_rst_n       (core_reset_n),
+    .scan_en          (scan_en),
     .rf_wen           (rf_wen[1]),
     .rf_waddr         (rf_waddr[1]),
     .rf_wdata         (rf_wdata[1]),
@@ -212,6 +214,7 @@
     .rx_arst_n        (rx_rst_n[2]),
     .core_clk         (core_clk),
     .core_rst_n       (core_reset_n),
+    .scan_en          (scan_en),
     .rf_wen           (rf_wen[2]),
     .rf_waddr         (rf_waddr[2]),
     .rf_wdata         (rf_wdata[2]),
@@ -254,6 +257,7 @@
     .rx_arst_n        (rx_rst_n[3]),
     .core_clk         (core_clk),
     .core_rst_n       (core_reset_n),
+    .scan_en          (scan_en),
     .rf_wen           (rf_wen[3]),
     .rf_waddr         (rf_waddr[3]),
     .rf_wdata         (rf_wdata[3]),
@@ -328,6 +332,7 @@
   mbrc_delay_line u_delay0 (
     .clk         (core_clk),
     .rst_n       (core_reset_n),
+    .scan_en     (scan_en),
     .delay       (delay[0]),
     .word_valid  (word_valid),
     .word_first  (word_first),
@@ -346,6 +351,7 @@
   mbrc_delay_line u_delay1 (
     .clk         (core_clk),
     .rst_n       (core_reset_n),
+    .scan_en     (scan_en),
     .delay       (delay[1]),
     .word_valid  (word_valid),
     .word_first  (word_first),
@@ -364,6 +370,7 @@
   mbrc_delay_line u_delay2 (
     .clk         (core_clk),
     .rst_n       (core_reset_n),
+    .scan_en     (scan_en),
     .delay       (delay[2]),
     .word_valid  (word_valid),
     .word_first  (word_first),
@@ -382,6 +389,7 @@
   mbrc_delay_line u_delay3 (
     .clk         (core_clk),
     .rst_n       (core_reset_n),
+    .scan_en     (scan_en),
     .delay       (delay[3]),
     .word_valid  (word_valid),
     .word_first  (word_first),
--- a/rtl/mbrc_delay_line.sv
+++ b/rtl/mbrc_delay_line.sv
@@ -2,6 +2,7 @@
 module mbrc_delay_line (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
   input  logic [8:0]  delay,
 
   input  logic        word_valid,
@@ -77,12 +78,13 @@
   end
 
   mbrc_sram_128x64 u_ram (
-    .clk   (clk),
-    .ce    (ram_ce),
-    .we    (word_valid),
-    .addr  (ram_addr),
-    .wdata ({23'd0, word_marker, word_data}),
-    .rdata (ram_rdata)
+    .clk     (clk),
+    .ce      (ram_ce),
+    .we      (word_valid),
+    .addr    (ram_addr),
+    .wdata   ({23'd0, word_marker, word_data}),
+    .rdata   (ram_rdata),
+    .scan_en (scan_en)
   );
 
   assign ram_word = ram_rdata[40:0];
--- a/rtl/mbrc_elastic_buffer.sv
+++ b/rtl/mbrc_elastic_buffer.sv
@@ -4,6 +4,7 @@
   input  logic        rx_arst_n,
   input  logic        core_clk,
   input  logic        core_rst_n,
+  input  logic        scan_en,
 
   input  logic        rf_wen,
   input  logic [4:0]  rf_waddr,
@@ -60,15 +61,16 @@
 
   // Register file, write on rx_clk and read on core_clk
   mbrc_rf_32x46 u_rf (
-    .wclk  (rx_clk),
-    .wen   (rf_wen),
-    .waddr (rf_waddr),
-    .wdata ({5'd0, rf_wdata}),
-    .wmask ({5'd0, {41{1'b1}}}),
-    .rclk  (core_clk),
-    .ren   (read),
-    .raddr (rd_ptr_q[4:0]),
-    .rdata (rf_rdata)
+    .wclk    (rx_clk),
+    .wen     (rf_wen),
+    .waddr   (rf_waddr),
+    .wdata   ({5'd0, rf_wdata}),
+    .wmask   ({5'd0, {41{1'b1}}}),
+    .rclk    (core_clk),
+    .ren     (read),
+    .raddr   (rd_ptr_q[4:0]),
+    .rdata   (rf_rdata),
+    .scan_en (scan_en)
   );
 
   assign rdata = rf_rdata[40:0];
--- a/rtl/mbrc_rf_32x46.sv
+++ b/rtl/mbrc_rf_32x46.sv
@@ -1,4 +1,4 @@
-// Two-clock register file 32x46
+// Two-clock register file 32x46, with its read clock gated to the read cycles
 module mbrc_rf_32x46 (
   input  logic        wclk,
   input  logic        wen,
@@ -8,9 +8,21 @@
   input  logic        rclk,
   input  logic        ren,
   input  logic [4:0]  raddr,
-  output logic [45:0] rdata
+  output logic [45:0] rdata,
+  input  logic        scan_en
 );
 
+  // Clock the read port only in the cycles that read, or in shift; the
+  // output register holds between reads as with the clock running
+  logic read_clk;
+
+  mbrc_clock_gate u_read_gate (
+    .clk       (rclk),
+    .enable    (ren),
+    .scan_en   (scan_en),
+    .gated_clk (read_clk)
+  );
+
   fakeregfile_32x46 u_macro (
     .rdata_out (rdata),
     .raddr_in  (raddr),
@@ -19,7 +31,7 @@
     .waddr_in  (waddr),
     .wen_in    (wen),
     .wmask_in  (wmask),
-    .rclk      (rclk),
+    .rclk      (read_clk),
     .wclk      (wclk)
   );
 
--- a/rtl/mbrc_sram_128x64.sv
+++ b/rtl/mbrc_sram_128x64.sv
@@ -1,19 +1,31 @@
-// Single-port RAM 128x64
+// Single-port RAM 128x64, with its clock gated to the enabled cycles
 module mbrc_sram_128x64 (
   input  logic        clk,
   input  logic        ce,
   input  logic        we,
   input  logic [6:0]  addr,
   input  logic [63:0] wdata,
-  output logic [63:0] rdata
+  output logic [63:0] rdata,
+  input  logic        scan_en
 );
 
+  // Clock the RAM only in the cycles that write or read, or in shift; the
+  // output holds across writes and idle cycles as with the clock running
+  logic ram_clk;
+
+  mbrc_clock_gate u_gate (
+    .clk       (clk),
+    .enable    (ce),
+    .scan_en   (scan_en),
+    .gated_clk (ram_clk)
+  );
+
   fakeram7_128x64 u_macro (
     .rd_out  (rdata),
     .addr_in (addr),
     .we_in   (we),
     .wd_in   (wdata),
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (ce)
   );
 
