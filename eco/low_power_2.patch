--- a/rtl/mbrc_delay_line.sv
+++ b/rtl/mbrc_delay_line.sv
@@ -63,9 +63,25 @@
   end
 
   // Write each word, then read the two words the next output needs:
-  // A gives output sample 0, B output sample 1
+  // A gives output sample 0, B output sample 1. Read B is skipped when the
+  // RAM output already holds its word with no write since (even delays), and
+  // read A when the line's own copy of the last read B's word serves it (odd
+  // delays). No reuse relies on the RAM output across a write.
+  logic [6:0]  held_addr_q;
+  logic        held_valid_q;
+  logic [6:0]  copy_addr_q;
+  logic        copy_valid_q;
+  logic [19:0] copy_sample_q;
+  logic        copy_a;
+  logic        copy_a_q;
+  logic        read_a;
+  logic        read_b;
+
   assign addr_a = wr_addr_q - half_up_q[6:0];
-  assign ram_ce = word_valid | step_q[0] | step_q[1];
+  assign copy_a = copy_valid_q & delay_q[0] & (copy_addr_q == addr_a);
+  assign read_a = step_q[0] & ~copy_a;
+  assign read_b = step_q[1] & ~(held_valid_q & (held_addr_q == addr_b_q));
+  assign ram_ce = word_valid | read_a | read_b;
 
   always_comb begin
     if (word_valid) begin
@@ -89,6 +105,49 @@
 
   assign ram_word = ram_rdata[40:0];
 
+  // Track the word at the RAM output until the next write
+  always_ff @(posedge clk) begin
+    if (!rst_n || word_valid) begin
+      held_valid_q <= 1'b0;
+    end else if (ram_ce) begin
+      held_valid_q <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (ram_ce && !word_valid) begin
+      held_addr_q <= ram_addr;
+    end
+  end
+
+  // Copy the half of read B's word that read A of the next slot takes at an
+  // odd delay. The marker is left out: at an odd delay read A's sample is
+  // sample 1 of its word, and the marker goes only with sample 0.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      copy_valid_q <= 1'b0;
+    end else if (word_valid) begin
+      if (word_first || copy_addr_q == wr_addr_q) begin
+        copy_valid_q <= 1'b0;
+      end
+    end else if (step_q[2]) begin
+      copy_valid_q <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (step_q[2]) begin
+      copy_addr_q <= addr_b_q;
+      copy_sample_q <= ram_word[39:20];
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (step_q[0]) begin
+      copy_a_q <= copy_a;
+    end
+  end
+
   // Sequence the slot: write, read A, read B and capture A, capture B
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -121,7 +180,13 @@
 
   always_ff @(posedge clk) begin
     if (step_q[1]) begin
-      pre_s0_q <= valid_a_q ? (odd_q ? ram_word[39:20] : ram_word[19:0]) : 20'd0;
+      if (!valid_a_q) begin
+        pre_s0_q <= 20'd0;
+      end else if (copy_a_q) begin
+        pre_s0_q <= copy_sample_q;
+      end else begin
+        pre_s0_q <= odd_q ? ram_word[39:20] : ram_word[19:0];
+      end
       pre_m0_q <= valid_a_q & ~odd_q & ram_word[40];
     end
     if (step_q[2]) begin
--- a/rtl/mbrc.sv
+++ b/rtl/mbrc.sv
@@ -412,6 +412,7 @@
   logic [3:0][16:0]   increment;
   logic               trig_pending;
   logic [15:0]        trig_phase_pending;
+  logic [15:0]        trig_phase_next;
   logic [1:0]         trig_taken;
   logic [255:0]       coef_staging;
   logic [1:0]         coef_valid;
@@ -424,71 +425,73 @@
   logic [1:0][31:0]   pipe_word;
 
   mbrc_pipe u_pipe0 (
-    .clk          (core_clk),
-    .rst_n        (core_reset_n),
-    .scan_en      (scan_en),
-    .in_valid     (band_valid[0]),
-    .in_first     (band_first[0]),
-    .in_kill      (band_kill[0]),
-    .a_sample0    (band_sample0[0]),
-    .a_sample1    (band_sample1[0]),
-    .a_marker0    (band_marker0[0]),
-    .a_marker1    (band_marker1[0]),
-    .b_sample0    (band_sample0[1]),
-    .b_sample1    (band_sample1[1]),
-    .b_marker0    (band_marker0[1]),
-    .b_marker1    (band_marker1[1]),
-    .mirror       (mirror[1:0]),
-    .offset_a     (offset[0]),
-    .offset_b     (offset[1]),
-    .increment_a  (increment[0]),
-    .increment_b  (increment[1]),
-    .trig_pending (trig_pending),
-    .trig_phase   (trig_phase_pending),
-    .trig_taken   (trig_taken[0]),
-    .coef_valid   (coef_valid[0]),
-    .coef_write   (coef_write),
-    .coef_addr    (coef_addr),
-    .coef_staging (coef_staging),
-    .coef_rdata   (coef_rdata[0]),
-    .range_clear  (range_clear[1:0]),
-    .range_error  (range_error[1:0]),
-    .out_valid    (pipe_valid[0]),
-    .out_word     (pipe_word[0])
+    .clk             (core_clk),
+    .rst_n           (core_reset_n),
+    .scan_en         (scan_en),
+    .in_valid        (band_valid[0]),
+    .in_first        (band_first[0]),
+    .in_kill         (band_kill[0]),
+    .a_sample0       (band_sample0[0]),
+    .a_sample1       (band_sample1[0]),
+    .a_marker0       (band_marker0[0]),
+    .a_marker1       (band_marker1[0]),
+    .b_sample0       (band_sample0[1]),
+    .b_sample1       (band_sample1[1]),
+    .b_marker0       (band_marker0[1]),
+    .b_marker1       (band_marker1[1]),
+    .mirror          (mirror[1:0]),
+    .offset_a        (offset[0]),
+    .offset_b        (offset[1]),
+    .increment_a     (increment[0]),
+    .increment_b     (increment[1]),
+    .trig_pending    (trig_pending),
+    .trig_phase      (trig_phase_pending),
+    .trig_phase_next (trig_phase_next),
+    .trig_taken      (trig_taken[0]),
+    .coef_valid      (coef_valid[0]),
+    .coef_write      (coef_write),
+    .coef_addr       (coef_addr),
+    .coef_staging    (coef_staging),
+    .coef_rdata      (coef_rdata[0]),
+    .range_clear     (range_clear[1:0]),
+    .range_error     (range_error[1:0]),
+    .out_valid       (pipe_valid[0]),
+    .out_word        (pipe_word[0])
   );
 
   mbrc_pipe u_pipe1 (
-    .clk          (core_clk),
-    .rst_n        (core_reset_n),
-    .scan_en      (scan_en),
-    .in_valid     (band_valid[2]),
-    .in_first     (band_first[2]),
-    .in_kill      (band_kill[2]),
-    .a_sample0    (band_sample0[2]),
-    .a_sample1    (band_sample1[2]),
-    .a_marker0    (band_marker0[2]),
-    .a_marker1    (band_marker1[2]),
-    .b_sample0    (band_sample0[3]),
-    .b_sample1    (band_sample1[3]),
-    .b_marker0    (band_marker0[3]),
-    .b_marker1    (band_marker1[3]),
-    .mirror       (mirror[3:2]),
-    .offset_a     (offset[2]),
-    .offset_b     (offset[3]),
-    .increment_a  (increment[2]),
-    .increment_b  (increment[3]),
-    .trig_pending (trig_pending),
-    .trig_phase   (trig_phase_pending),
-    .trig_taken   (trig_taken[1]),
-    .coef_valid   (coef_valid[1]),
-    .coef_write   (coef_write),
-    .coef_addr    (coef_addr),
-    .coef_staging (coef_staging),
-    .coef_rdata   (coef_rdata[1]),
-    .range_clear  (range_clear[3:2]),
-    .range_error  (range_error[3:2]),
-    .out_valid    (pipe_valid[1]),
-    .out_word     (pipe_word[1])
+    .clk             (core_clk),
+    .rst_n           (core_reset_n),
+    .scan_en         (scan_en),
+    .in_valid        (band_valid[2]),
+    .in_first        (band_first[2]),
+    .in_kill         (band_kill[2]),
+    .a_sample0       (band_sample0[2]),
+    .a_sample1       (band_sample1[2]),
+    .a_marker0       (band_marker0[2]),
+    .a_marker1       (band_marker1[2]),
+    .b_sample0       (band_sample0[3]),
+    .b_sample1       (band_sample1[3]),
+    .b_marker0       (band_marker0[3]),
+    .b_marker1       (band_marker1[3]),
+    .mirror          (mirror[3:2]),
+    .offset_a        (offset[2]),
+    .offset_b        (offset[3]),
+    .increment_a     (increment[2]),
+    .increment_b     (increment[3]),
+    .trig_pending    (trig_pending),
+    .trig_phase      (trig_phase_pending),
+    .trig_phase_next (trig_phase_next),
+    .trig_taken      (trig_taken[1]),
+    .coef_valid      (coef_valid[1]),
+    .coef_write      (coef_write),
+    .coef_addr       (coef_addr),
+    .coef_staging    (coef_staging),
+    .coef_rdata      (coef_rdata[1]),
+    .range_clear     (range_clear[3:2]),
+    .range_error     (range_error[3:2]),
+    .out_valid       (pipe_valid[1]),
+    .out_word        (pipe_word[1])
   );
 
   // Trigger capture, pipe 0 reports the take for both
@@ -502,7 +505,8 @@
     .trig_phase (trig_phase),
     .taken      (trig_taken[0]),
     .pending    (trig_pending),
-    .phase      (trig_phase_pending)
+    .phase      (trig_phase_pending),
+    .phase_next (trig_phase_next)
   );
 
   // Output register on the east edge
--- a/rtl/mbrc_pipe.sv
+++ b/rtl/mbrc_pipe.sv
@@ -26,6 +26,7 @@
 
   input  logic         trig_pending,
   input  logic [15:0]  trig_phase,
+  input  logic [15:0]  trig_phase_next,
   output logic         trig_taken,
 
   input  logic         coef_valid,
@@ -242,13 +243,79 @@
 
   assign range_error = range_error_q;
 
+  // Held coefficient words: the half of the last word read for band A, and
+  // the whole word read last for band B
+  logic [BAND_BITS-1:0]   held_a_q;
+  logic [2*BAND_BITS-1:0] held_b_q;
+  logic [5:0]             held_index_a_q;
+  logic [5:0]             held_index_b_q;
+  logic                   held_valid_a_q;
+  logic                   held_valid_b_q;
+
+  // Skip flags, set a cycle ahead of a band's entry so that no compare
+  // feeds the RAM gate's enable. Each compares the held index with a sum
+  // that the band's accumulator can load next: the step, or the trigger's
+  // phase plus the offset. A flag clears at its band's entry, where the
+  // held word may change, and wherever the valid bit clears.
+  logic        skip_a_q;
+  logic        skip_b_q;
+  logic        trigger_skip_a_q;
+  logic        trigger_skip_b_q;
+
+  // Band A's trigger sum comes from the inputs of the phase and offset
+  // registers, since band A's entry takes them a cycle later. Only the
+  // phase index bits of the sums are compared.
+  /* verilator lint_off UNUSEDSIGNAL */
+  logic [16:0] trigger_sum_a_next;
+  logic [16:0] trigger_sum_b;
+  /* verilator lint_on UNUSEDSIGNAL */
+
+  assign trigger_sum_a_next = {1'b0, trig_phase_next} + {1'b0, offset_a};
+  assign trigger_sum_b = {1'b0, trig_phase} + {1'b0, offset_b_q};
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || command_q || entry_a) begin
+      skip_a_q <= 1'b0;
+      trigger_skip_a_q <= 1'b0;
+    end else begin
+      skip_a_q <= held_valid_a_q & (held_index_a_q == step_a[15:10]);
+      trigger_skip_a_q <= held_valid_a_q & (held_index_a_q == trigger_sum_a_next[15:10]);
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n || command_q || entry_b || first_a) begin
+      skip_b_q <= 1'b0;
+      trigger_skip_b_q <= 1'b0;
+    end else begin
+      skip_b_q <= held_valid_b_q & (held_index_b_q == step_b[15:10]);
+      trigger_skip_b_q <= held_valid_b_q & (held_index_b_q == trigger_sum_b[15:10]);
+    end
+  end
+
+  // Pick the entering band's flag with the select of its accumulator. A
+  // release always reads, and so does an entry in reset, whose word may
+  // never reach a held word.
+  logic trigger_due;
+  logic skip;
+
+  assign trigger_due = trig_pending & (count_q == 2'(CENTRE));
+
+  always_comb begin
+    if (slot_q[0] || slot_q[2]) begin
+      skip = rst_n & (trigger_b_q ? trigger_skip_b_q : skip_b_q);
+    end else begin
+      skip = rst_n & (trigger_due ? trigger_skip_a_q : skip_a_q) & ~in_first;
+    end
+  end
+
   // Coefficient RAM: a command has the port, else the entering band's phase
   logic         ram_enable;
   logic         ram_write;
   logic [5:0]   ram_address;
   logic [255:0] ram_data;
 
-  assign ram_enable = command_q | entry;
+  assign ram_enable = command_q | (entry & ~skip);
   assign ram_write = command_q & command_write_q;
   assign ram_address = command_q ? command_addr_q : phase_next;
 
@@ -258,11 +325,39 @@
     .write      (ram_write),
     .address    (ram_address),
     .write_data (coef_staging),
-    .read_data  (ram_data)
+    .read_data  (ram_data),
+    .scan_en    (scan_en)
   );
 
   assign coef_rdata = ram_data;
 
+  // Mark a band's word valid at its read; any command may change the RAM,
+  // and a release starts band B afresh behind band A's forced read
+  always_ff @(posedge clk) begin
+    if (!rst_n || command_q) begin
+      held_valid_a_q <= 1'b0;
+      held_valid_b_q <= 1'b0;
+    end else begin
+      if (entry_a && !skip) begin
+        held_valid_a_q <= 1'b1;
+      end
+      if (first_a) begin
+        held_valid_b_q <= 1'b0;
+      end else if (entry_b && !skip) begin
+        held_valid_b_q <= 1'b1;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (entry_a && ram_enable) begin
+      held_index_a_q <= phase_next;
+    end
+    if (entry_b && ram_enable) begin
+      held_index_b_q <= phase_next;
+    end
+  end
+
   // Sample control through the stages
   logic [LAST:0] valid_q;
   logic [LAST:0] band_q;
@@ -317,17 +412,82 @@
     end
   end
 
-  // Capture the entering band's coefficients at the RAM pins
-  logic [12*FD_TAPS-1:0] filter_coefficient_q;
-  logic [47:0]           image_coefficient_q;
+  // Track which held word stands for the RAM output of release 1.1, whose
+  // band-A half the stage-1 load takes in cycles without an entry. After a
+  // command read, or an entry in reset, only the RAM output holds it until
+  // it is copied.
+  logic load_a_q;
+  logic load_b_q;
+  logic entered_q;
+  logic last_b_q;
+  logic last_command_q;
+  logic copy_command;
+
+  assign copy_command = ~entered_q & last_command_q;
+
+  always_ff @(posedge clk) begin
+    load_a_q <= entry_a & ram_enable;
+    load_b_q <= entry_b & ram_enable;
+    entered_q <= entry;
+    if (entry) begin
+      last_b_q <= entry_b & rst_n;
+      last_command_q <= ~rst_n;
+    end else if (command_q && !command_write_q) begin
+      last_b_q <= 1'b0;
+      last_command_q <= 1'b1;
+    end else if (activity && copy_command) begin
+      last_command_q <= 1'b0;
+    end
+  end
+
+  // Load the held words after their reads, and band A's after a command
+  // read; the gates take the datapath gate's enable beside their own, so the
+  // held words change only at the edges where release 1.1 loaded its
+  // stage-1 coefficients. They sit beside the datapath gate on the core
+  // clock, not behind it, so that their trees balance with the others.
+  logic held_a_clk;
+  logic held_b_clk;
+
+  mbrc_clock_gate u_held_a_gate (
+    .clk       (clk),
+    .enable    (activity & (load_a_q | copy_command)),
+    .scan_en   (scan_en),
+    .gated_clk (held_a_clk)
+  );
+
+  mbrc_clock_gate u_held_b_gate (
+    .clk       (clk),
+    .enable    (activity & load_b_q),
+    .scan_en   (scan_en),
+    .gated_clk (held_b_clk)
+  );
+
+  always_ff @(posedge held_a_clk) begin
+    held_a_q <= ram_data[0 +: BAND_BITS];
+  end
+
+  always_ff @(posedge held_b_clk) begin
+    held_b_q <= ram_data[0 +: 2*BAND_BITS];
+  end
+
+  // Point the stage-1 coefficients at the held word of the sample's band,
+  // or at the band-A half of 1.1's RAM output in a cycle without a sample
+  logic                 use_b_q;
+  logic                 use_b_band_q;
+  logic [BAND_BITS-1:0] stage_coefficients;
 
   always_ff @(posedge datapath_clk) begin
-    if (band_q[0]) begin
-      filter_coefficient_q <= ram_data[BAND_BITS +: 12*FD_TAPS];
-      image_coefficient_q <= ram_data[BAND_BITS+IMAGE_LSB +: 48];
+    use_b_q <= entered_q ? band_q[0] : last_b_q;
+    use_b_band_q <= entered_q & band_q[0];
+  end
+
+  always_comb begin
+    if (!use_b_q) begin
+      stage_coefficients = held_a_q;
+    end else if (use_b_band_q) begin
+      stage_coefficients = held_b_q[BAND_BITS +: BAND_BITS];
     end else begin
-      filter_coefficient_q <= ram_data[0 +: 12*FD_TAPS];
-      image_coefficient_q <= ram_data[IMAGE_LSB +: 48];
+      stage_coefficients = held_b_q[0 +: BAND_BITS];
     end
   end
 
@@ -352,7 +512,7 @@
     .band         (band_q[0]),
     .window       (window),
     .mirror       (mirror_q[band_q[0]]),
-    .coefficients (filter_coefficient_q),
+    .coefficients (stage_coefficients[0 +: 12*FD_TAPS]),
     .y_i          (filter_i),
     .y_q          (filter_q),
     .saturated    (filter_saturated),
@@ -366,7 +526,7 @@
 
   mbrc_image_cancel u_image (
     .clk           (datapath_clk),
-    .coefficients  (image_coefficient_q),
+    .coefficients  (stage_coefficients[IMAGE_LSB +: 48]),
     .y_valid       (valid_q[5]),
     .y_band        (band_q[5]),
     .y_i           (filter_i),
--- a/rtl/mbrc_sram_64x256.sv
+++ b/rtl/mbrc_sram_64x256.sv
@@ -1,19 +1,31 @@
-// Coefficient RAM wrapper
+// Coefficient RAM wrapper, with its clock gated to the enabled cycles
 module mbrc_sram_64x256 (
   input  logic         clk,
   input  logic         enable,
   input  logic         write,
   input  logic [5:0]   address,
   input  logic [255:0] write_data,
-  output logic [255:0] read_data
+  output logic [255:0] read_data,
+  input  logic         scan_en
 );
 
+  // Clock the RAM only in the cycles that write or read, or in shift; the
+  // output holds across writes and idle cycles as with the clock running
+  logic ram_clk;
+
+  mbrc_clock_gate u_gate (
+    .clk       (clk),
+    .enable    (enable),
+    .scan_en   (scan_en),
+    .gated_clk (ram_clk)
+  );
+
   fakeram7_64x256 u_macro (
     .rd_out  (read_data),
     .addr_in (address),
     .we_in   (write),
     .wd_in   (write_data),
-    .clk     (clk),
+    .clk     (ram_clk),
     .ce_in   (enable)
   );
 
--- a/rtl/mbrc_trigger.sv
+++ b/rtl/mbrc_trigger.sv
@@ -9,7 +9,8 @@
   input  logic [15:0] trig_phase,
   input  logic        taken,
   output logic        pending,
-  output logic [15:0] phase
+  output logic [15:0] phase,
+  output logic [15:0] phase_next
 );
 
   logic        port_valid_q;
@@ -74,4 +75,7 @@
     end
   end
 
+  // Next phase, for the pipes' skip flags
+  assign phase_next = armed_q ? armed_phase_q : phase;
+
 endmodule
