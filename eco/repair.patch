--- a/rtl/mbrc_axi_regs.sv
+++ b/rtl/mbrc_axi_regs.sv
@@ -253,6 +253,4 @@
       offset_q <= '0;
       increment_q <= '0;
-      cmd_addr_q <= '0;
-      cmd_pipe_q <= 1'b0;
     end else if (execute) begin
       case (write_kind)
@@ -262,8 +260,4 @@
         REG_OFFSET:    offset_q[write_band] <= write_value[15:0];
         REG_INCREMENT: increment_q[write_band] <= write_value[16:0];
-        REG_COEF_CMD: begin
-          cmd_addr_q <= write_value[5:0];
-          cmd_pipe_q <= write_value[8];
-        end
         default: ;
       endcase
@@ -271,4 +265,27 @@
   end
 
+  // Clear the fields that a command takes into the core one axi_clk cycle
+  // after the rest of the register reset. A command whose request rose
+  // before the reset writes the RAM three core_clk edges after the request,
+  // from these fields, so a reset never changes what it writes.
+  logic axi_reset_q;
+  logic command_reset;
+
+  always_ff @(posedge axi_clk) begin
+    axi_reset_q <= ~axi_rst_n;
+  end
+
+  assign command_reset = ~axi_rst_n & axi_reset_q;
+
+  always_ff @(posedge axi_clk) begin
+    if (command_reset) begin
+      cmd_addr_q <= '0;
+      cmd_pipe_q <= 1'b0;
+    end else if (execute && write_kind == REG_COEF_CMD) begin
+      cmd_addr_q <= write_value[5:0];
+      cmd_pipe_q <= write_value[8];
+    end
+  end
+
   // Run a command only while stopped, write first, then read
   always_ff @(posedge axi_clk) begin
@@ -308,15 +325,17 @@
     if (!axi_rst_n) begin
       coef_request_q <= '0;
-      coef_write_q <= 1'b0;
     end else begin
       coef_request_q <= {2{cmd_issue}} & {cmd_pipe_q, ~cmd_pipe_q};
-      if (cmd_issue) begin
-        coef_write_q <= cmd_write_q;
-      end
     end
   end
 
-  assign coef_write = coef_write_q;
-  assign coef_addr = cmd_addr_q;
+  always_ff @(posedge axi_clk) begin
+    if (command_reset) begin
+      coef_write_q <= 1'b0;
+    end else if (cmd_issue) begin
+      coef_write_q <= cmd_write_q;
+    end
+  end
+
 
   // Clock the staging registers only on writes, read-backs and reset
@@ -326,5 +345,5 @@
 
   assign staging_write = execute & (write_kind == REG_COEF_DATA);
-  assign staging_enable = ~axi_rst_n | capture | staging_write;
+  assign staging_enable = command_reset | capture | staging_write;
 
   mbrc_clock_gate u_staging_gate (
@@ -336,5 +355,5 @@
 
   always_ff @(posedge staging_clk) begin
-    if (!axi_rst_n) begin
+    if (command_reset) begin
       staging_q <= '0;
     end else if (capture) begin
@@ -345,5 +364,4 @@
   end
 
-  assign coef_staging = staging_q;
 
   // Status clears and the command error
@@ -378,5 +396,6 @@
   logic [11:0] request;
   logic [11:0] request_seen_q;
-  logic [11:0] pulse_q;
+  logic [9:0]  pulse_q;
+  logic [1:0]  coef_pulse_q;
 
   assign request = {coef_request_q, events_request_q, range_request_q, sticky_request_q};
@@ -390,12 +409,22 @@
       pulse_q <= '0;
     end else begin
-      pulse_q <= request & ~request_seen_q;
+      pulse_q <= request[9:0] & ~request_seen_q[9:0];
     end
   end
 
+  // Pass coefficient commands on through a core reset, because the RAMs
+  // keep their contents and the sequencer answers each command regardless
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
+  assign coef_staging = staging_q;
+  assign coef_write = coef_write_q;
+  assign coef_addr = cmd_addr_q;
 
   // Register the status where it arrives
--- a/rtl/mbrc_delay_line.sv
+++ b/rtl/mbrc_delay_line.sv
@@ -29,4 +29,8 @@
   logic        valid_a_q;
   logic        valid_b_q;
+  logic        zero_delay_q;
+  logic        unit_delay_q;
+  logic        zero_delay;
+  logic        unit_delay;
   logic [19:0] pre_s0_q;
   logic [19:0] pre_s1_q;
@@ -107,6 +111,6 @@
   end
 
-  // Fix the parity and the words' presence when read A starts, so that
-  // samples from before the release never leave as data
+  // Fix the parity, the words' presence and the output's path when read A
+  // starts, so that samples from before the release never leave as data
   always_ff @(posedge clk) begin
     if (step_q[0]) begin
@@ -115,4 +119,6 @@
       valid_a_q <= half_up_q <= count_q;
       valid_b_q <= delay_q[8:1] <= count_q;
+      zero_delay_q <= delay_q == 9'd0;
+      unit_delay_q <= delay_q == 9'd1;
     end
   end
@@ -129,4 +135,11 @@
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
@@ -134,10 +147,10 @@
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
--- a/rtl/mbrc_pipe.sv
+++ b/rtl/mbrc_pipe.sv
@@ -64,5 +64,6 @@
   end
 
-  // Register the coefficient command where it arrives
+  // Register the coefficient command where it arrives. A command runs
+  // through a core reset, because the RAM and its contents are not reset.
   logic       command_q;
   logic       command_write_q;
@@ -70,12 +71,5 @@
 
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
