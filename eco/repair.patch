--- a/rtl/mbrc_axi_regs.sv
+++ b/rtl/mbrc_axi_regs.sv
@@ -316,8 +316,6 @@
     end
   end
 
-  assign coef_write = coef_write_q;
-  assign coef_addr = cmd_addr_q;
 
   // Clock the staging registers only on writes, read-backs and reset
   logic staging_write;
@@ -344,7 +342,6 @@
     end
   end
 
-  assign coef_staging = staging_q;
 
   // Status clears and the command error
   always_ff @(posedge axi_clk) begin
@@ -377,7 +374,9 @@
   // second half of the axi_clk cycle is not lost to the clear
   logic [11:0] request;
   logic [11:0] request_seen_q;
-  logic [11:0] pulse_q;
+  logic [9:0]  pulse_q;
+  logic [1:0]  coef_pulse_q;
+  logic        command_start;
 
   assign request = {coef_request_q, events_request_q, range_request_q, sticky_request_q};
 
@@ -389,14 +388,47 @@
     if (!core_rst_n) begin
       pulse_q <= '0;
     end else begin
-      pulse_q <= request & ~request_seen_q;
+      pulse_q <= request[9:0] & ~request_seen_q[9:0];
     end
   end
 
+  // Pass coefficient commands on through a core reset, because the RAMs
+  // keep their contents and the sequencer answers each command regardless
+  assign command_start = |(request[11:10] & ~request_seen_q[11:10]);
+
+  always_ff @(posedge core_clk) begin
+    coef_pulse_q <= request[11:10] & ~request_seen_q[11:10];
+  end
+
   assign sticky_clear = pulse_q[4:0];
   assign range_clear = pulse_q[8:5];
   assign events_clear = pulse_q[9];
-  assign coef_valid = pulse_q[11:10];
+  assign coef_valid = coef_pulse_q;
+
+  // Take each command's data, address and direction into the core domain
+  // with its strobe. The staging registers and the command fields are
+  // cleared by the register reset, which may come before the RAM writes.
+  logic         command_clk;
+  logic [255:0] command_data_q;
+  logic         command_write_q;
+  logic [5:0]   command_addr_q;
+
+  mbrc_clock_gate u_command_gate (
+    .clk       (core_clk),
+    .enable    (command_start),
+    .scan_en   (scan_en),
+    .gated_clk (command_clk)
+  );
+
+  always_ff @(posedge command_clk) begin
+    command_data_q <= staging_q;
+    command_write_q <= coef_write_q;
+    command_addr_q <= cmd_addr_q;
+  end
+
+  assign coef_staging = command_data_q;
+  assign coef_write = command_write_q;
+  assign coef_addr = command_addr_q;
 
   // Register the status where it arrives
   always_ff @(posedge core_clk) begin
--- a/rtl/mbrc_delay_line.sv
+++ b/rtl/mbrc_delay_line.sv
@@ -28,6 +28,10 @@
   logic        odd_q;
   logic        valid_a_q;
   logic        valid_b_q;
+  logic        zero_delay_q;
+  logic        unit_delay_q;
+  logic        zero_delay;
+  logic        unit_delay;
   logic [19:0] pre_s0_q;
   logic [19:0] pre_s1_q;
   logic        pre_m0_q;
@@ -106,14 +110,16 @@
     end
   end
 
-  // Fix the parity and the words' presence when read A starts, so that
-  // samples from before the release never leave as data
+  // Fix the parity, the words' presence and the output's path when read A
+  // starts, so that samples from before the release never leave as data
   always_ff @(posedge clk) begin
     if (step_q[0]) begin
       addr_b_q <= wr_addr_q - delay_q[7:1];
       odd_q <= delay_q[0];
       valid_a_q <= half_up_q <= count_q;
       valid_b_q <= delay_q[8:1] <= count_q;
+      zero_delay_q <= delay_q == 9'd0;
+      unit_delay_q <= delay_q == 9'd1;
     end
   end
 
@@ -128,17 +134,24 @@
     end
   end
 
+  // Pick the output by the delay that its reads were made with, since a
+  // delay written between the reads and the word would send the words that
+  // those reads did not fetch. A first word takes nothing from the RAM, so
+  // it follows the delay as it stands.
+  assign zero_delay = word_first ? delay_q == 9'd0 : zero_delay_q;
+  assign unit_delay = word_first ? delay_q == 9'd1 : unit_delay_q;
+
   // Pick the output: delays 0 and 1 from the word and the bypass, longer
   // delays from the prefetched samples
   always_ff @(posedge clk) begin
     if (word_valid) begin
       prev_s1_q <= word_data[39:20];
-      if (delay_q == 9'd0) begin
+      if (zero_delay) begin
         s0_q <= word_data[19:0];
         s1_q <= word_data[39:20];
         marker0_q <= word_marker;
         marker1_q <= 1'b0;
-      end else if (delay_q == 9'd1) begin
+      end else if (unit_delay) begin
         s0_q <= word_first ? 20'd0 : prev_s1_q;
         s1_q <= word_data[19:0];
         marker0_q <= 1'b0;
--- a/rtl/mbrc_pipe.sv
+++ b/rtl/mbrc_pipe.sv
@@ -63,20 +63,14 @@
     increment_b_q <= increment_b;
   end
 
-  // Register the coefficient command where it arrives
+  // Register the coefficient command where it arrives. A command runs
+  // through a core reset, because the RAM and its contents are not reset.
   logic       command_q;
   logic       command_write_q;
   logic [5:0] command_addr_q;
 
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
-      command_q <= 1'b0;
-    end else begin
-      command_q <= coef_valid;
-    end
-  end
-
-  always_ff @(posedge clk) begin
+    command_q <= coef_valid;
     command_write_q <= coef_write;
     command_addr_q <= coef_addr;
   end
