diff --git a/rtl/mbrc.sv b/rtl/mbrc.sv
index b7cf2b6..9f20b93 100644
--- a/rtl/mbrc.sv
+++ b/rtl/mbrc.sv
@@ -399,6 +399,7 @@ module mbrc (
 
   // Pair pipes, bands 0 and 1 in pipe 0, bands 2 and 3 in pipe 1
   logic [3:0]         mirror;
+  logic [3:0]         mute;
   logic [3:0][15:0]   offset;
   logic [3:0][16:0]   increment;
   logic               trig_pending;
@@ -501,6 +502,7 @@ module mbrc (
     .clk         (core_clk),
     .rst_n       (core_reset_n),
     .enable      (enable),
+    .mute        (mute),
     .pipe0_valid (pipe_valid[0]),
     .pipe0_word  (pipe_word[0]),
     .pipe1_valid (pipe_valid[1]),
@@ -535,6 +537,7 @@ module mbrc (
     .s_axi_rready  (s_axi_rready),
     .enable        (enable),
     .mirror        (mirror),
+    .mute          (mute),
     .delay         (delay),
     .offset        (offset),
     .increment     (increment),
diff --git a/rtl/mbrc_axi_regs.sv b/rtl/mbrc_axi_regs.sv
index 9307f95..fdccf28 100644
--- a/rtl/mbrc_axi_regs.sv
+++ b/rtl/mbrc_axi_regs.sv
@@ -26,6 +26,7 @@ module mbrc_axi_regs (
 
   output logic               enable,
   output logic [3:0]         mirror,
+  output logic [3:0]         mute,
   output logic [3:0][8:0]    delay,
   output logic [3:0][15:0]   offset,
   output logic [3:0][16:0]   increment,
@@ -68,7 +69,8 @@ module mbrc_axi_regs (
     REG_OFFSET,
     REG_INCREMENT,
     REG_COEF_CMD,
-    REG_COEF_DATA
+    REG_COEF_DATA,
+    REG_MUTE
   } register_t;
 
   function automatic register_t decode(input logic [15:2] address);
@@ -81,6 +83,7 @@ module mbrc_axi_regs (
         5'h02: kind = REG_STATUS;
         5'h03: kind = REG_EVENTS;
         5'h04: kind = REG_MIRROR;
+        5'h05: kind = REG_MUTE;
         [5'h08:5'h0B]: kind = REG_DELAY;
         [5'h0C:5'h0F]: kind = REG_OFFSET;
         [5'h10:5'h13]: kind = REG_INCREMENT;
@@ -124,6 +127,7 @@ module mbrc_axi_regs (
   // Configuration
   logic        enable_q;
   logic [3:0]  mirror_q;
+  logic [3:0]  mute_q;
   logic [3:0][8:0]  delay_q;
   logic [3:0][15:0] offset_q;
   logic [3:0][16:0] increment_q;
@@ -233,6 +237,7 @@ module mbrc_axi_regs (
     case (write_kind)
       REG_CTRL:      write_value = {31'b0, enable_q};
       REG_MIRROR:    write_value = {28'b0, mirror_q};
+      REG_MUTE:      write_value = {28'b0, mute_q};
       REG_DELAY:     write_value = {23'b0, delay_q[write_band]};
       REG_OFFSET:    write_value = {16'b0, offset_q[write_band]};
       REG_INCREMENT: write_value = {15'b0, increment_q[write_band]};
@@ -249,6 +254,7 @@ module mbrc_axi_regs (
     if (!axi_rst_n) begin
       enable_q <= 1'b0;
       mirror_q <= 4'hA;
+      mute_q <= '0;
       delay_q <= '0;
       offset_q <= '0;
       increment_q <= '0;
@@ -258,6 +264,7 @@ module mbrc_axi_regs (
       case (write_kind)
         REG_CTRL:      enable_q <= write_value[0];
         REG_MIRROR:    mirror_q <= write_value[3:0];
+        REG_MUTE:      mute_q <= write_value[3:0];
         REG_DELAY:     delay_q[write_band] <= delay_written;
         REG_OFFSET:    offset_q[write_band] <= write_value[15:0];
         REG_INCREMENT: increment_q[write_band] <= write_value[16:0];
@@ -434,6 +441,7 @@ module mbrc_axi_regs (
       REG_STATUS:    read_value = {17'b0, coef_error_q, range_error_q, sticky_q, aligned_q, lane_ready_q};
       REG_EVENTS:    read_value = {16'b0, events_q};
       REG_MIRROR:    read_value = {28'b0, mirror_q};
+      REG_MUTE:      read_value = {28'b0, mute_q};
       REG_DELAY:     read_value = {23'b0, delay_q[ar_addr_q[3:2]]};
       REG_OFFSET:    read_value = {16'b0, offset_q[ar_addr_q[3:2]]};
       REG_INCREMENT: read_value = {15'b0, increment_q[ar_addr_q[3:2]]};
@@ -470,6 +478,7 @@ module mbrc_axi_regs (
 
   assign enable = enable_q;
   assign mirror = mirror_q;
+  assign mute = mute_q;
   assign delay = delay_q;
   assign offset = offset_q;
   assign increment = increment_q;
diff --git a/rtl/mbrc_output.sv b/rtl/mbrc_output.sv
index 6a9ef0f..f880253 100644
--- a/rtl/mbrc_output.sv
+++ b/rtl/mbrc_output.sv
@@ -3,6 +3,7 @@ module mbrc_output (
   input  logic        clk,
   input  logic        rst_n,
   input  logic        enable,
+  input  logic [3:0]  mute,
   input  logic        pipe0_valid,
   input  logic [31:0] pipe0_word,
   input  logic        pipe1_valid,
@@ -20,8 +21,21 @@ module mbrc_output (
     end
   end
 
+  // Zero I, Q and saturation of a muted band; band, marker and trigger pass
+  localparam logic [31:0] MUTE_KEEP = 32'h7000_0000;
+
+  logic        muted0;
+  logic        muted1;
+  logic [31:0] word0;
+  logic [31:0] word1;
+
+  assign muted0 = pipe0_word[28] ? mute[1] : mute[0];
+  assign muted1 = pipe1_word[28] ? mute[3] : mute[2];
+  assign word0 = muted0 ? (pipe0_word & MUTE_KEEP) : pipe0_word;
+  assign word1 = muted1 ? (pipe1_word & MUTE_KEEP) : pipe1_word;
+
   always_ff @(posedge clk) begin
-    out_data <= {pipe1_word, pipe0_word};
+    out_data <= {word1, word0};
   end
 
 endmodule
