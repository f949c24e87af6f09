diff -ruN eco1src/rtl/mbrc.sv eco2src/rtl/mbrc.sv
--- eco1src/rtl/mbrc.sv	2026-12-21 18:24:26.940744569 +0000
+++ eco2src/rtl/mbrc.sv	2026-12-21 18:24:32.778738238 +0000
@@ -400,6 +400,7 @@
   // Pair pipes, bands 0 and 1 in pipe 0, bands 2 and 3 in pipe 1
   logic [3:0]         mirror;
   logic [3:0]         mute;
+  logic               trig_mask;
   logic [3:0][15:0]   offset;
   logic [3:0][16:0]   increment;
   logic               trig_pending;
@@ -491,6 +492,7 @@
     .aligned    (status_aligned),
     .kill       (kill),
     .trig_valid (trig_valid),
+    .trig_mask  (trig_mask),
     .trig_phase (trig_phase),
     .taken      (trig_taken[0]),
     .pending    (trig_pending),
@@ -536,6 +538,7 @@
     .s_axi_rvalid  (s_axi_rvalid),
     .s_axi_rready  (s_axi_rready),
     .enable        (enable),
+    .trig_mask     (trig_mask),
     .mirror        (mirror),
     .mute          (mute),
     .delay         (delay),
diff -ruN eco1src/rtl/mbrc_axi_regs.sv eco2src/rtl/mbrc_axi_regs.sv
--- eco1src/rtl/mbrc_axi_regs.sv	2026-12-21 18:24:26.940937872 +0000
+++ eco2src/rtl/mbrc_axi_regs.sv	2026-12-21 18:24:32.776119999 +0000
@@ -25,6 +25,7 @@
   input  logic               s_axi_rready,
 
   output logic               enable,
+  output logic               trig_mask,
   output logic [3:0]         mirror,
   output logic [3:0]         mute,
   output logic [3:0][8:0]    delay,
@@ -126,6 +127,7 @@
 
   // Configuration
   logic        enable_q;
+  logic        trig_mask_q;
   logic [3:0]  mirror_q;
   logic [3:0]  mute_q;
   logic [3:0][8:0]  delay_q;
@@ -235,7 +237,7 @@
   // Merge the written bytes into each register
   always_comb begin
     case (write_kind)
-      REG_CTRL:      write_value = {31'b0, enable_q};
+      REG_CTRL:      write_value = {30'b0, trig_mask_q, enable_q};
       REG_MIRROR:    write_value = {28'b0, mirror_q};
       REG_MUTE:      write_value = {28'b0, mute_q};
       REG_DELAY:     write_value = {23'b0, delay_q[write_band]};
@@ -253,6 +255,7 @@
   always_ff @(posedge axi_clk) begin
     if (!axi_rst_n) begin
       enable_q <= 1'b0;
+      trig_mask_q <= 1'b0;
       mirror_q <= 4'hA;
       mute_q <= '0;
       delay_q <= '0;
@@ -262,7 +265,10 @@
       cmd_pipe_q <= 1'b0;
     end else if (execute) begin
       case (write_kind)
-        REG_CTRL:      enable_q <= write_value[0];
+        REG_CTRL: begin
+          enable_q <= write_value[0];
+          trig_mask_q <= write_value[1];
+        end
         REG_MIRROR:    mirror_q <= write_value[3:0];
         REG_MUTE:      mute_q <= write_value[3:0];
         REG_DELAY:     delay_q[write_band] <= delay_written;
@@ -437,7 +443,7 @@
   always_comb begin
     case (read_kind)
       REG_ID:        read_value = BLOCK_ID;
-      REG_CTRL:      read_value = {31'b0, enable_q};
+      REG_CTRL:      read_value = {30'b0, trig_mask_q, enable_q};
       REG_STATUS:    read_value = {17'b0, coef_error_q, range_error_q, sticky_q, aligned_q, lane_ready_q};
       REG_EVENTS:    read_value = {16'b0, events_q};
       REG_MIRROR:    read_value = {28'b0, mirror_q};
@@ -477,6 +483,7 @@
   end
 
   assign enable = enable_q;
+  assign trig_mask = trig_mask_q;
   assign mirror = mirror_q;
   assign mute = mute_q;
   assign delay = delay_q;
diff -ruN eco1src/rtl/mbrc_trigger.sv eco2src/rtl/mbrc_trigger.sv
--- eco1src/rtl/mbrc_trigger.sv	2026-12-21 18:24:26.940584252 +0000
+++ eco2src/rtl/mbrc_trigger.sv	2026-12-21 18:24:32.777036951 +0000
@@ -6,6 +6,7 @@
   input  logic        aligned,
   input  logic        kill,
   input  logic        trig_valid,
+  input  logic        trig_mask,
   input  logic [15:0] trig_phase,
   input  logic        taken,
   output logic        pending,
@@ -21,9 +22,9 @@
   logic        drop;
   logic        consumed;
 
-  // Capture the ports at edge 0
+  // Capture the ports at edge 0, masked triggers as none
   always_ff @(posedge clk) begin
-    port_valid_q <= trig_valid;
+    port_valid_q <= trig_valid & ~trig_mask;
     port_phase_q <= trig_phase;
   end
 
