--- a/rtl/mbrc_delay_line.sv
+++ b/rtl/mbrc_delay_line.sv
@@ -63,9 +63,18 @@
   end
 
   // Write each word, then read the two words the next output needs:
-  // A gives output sample 0, B output sample 1
+  // A gives output sample 0, B output sample 1. A read of the word that the
+  // RAM output already holds is skipped, since the output holds across
+  // writes and idle cycles.
+  logic [6:0] last_addr_q;
+  logic       last_valid_q;
+  logic       read_a;
+  logic       read_b;
+
   assign addr_a = wr_addr_q - half_up_q[6:0];
-  assign ram_ce = word_valid | step_q[0] | step_q[1];
+  assign read_a = step_q[0] & (~last_valid_q | last_addr_q != addr_a);
+  assign read_b = step_q[1] & (~last_valid_q | last_addr_q != addr_b_q);
+  assign ram_ce = word_valid | read_a | read_b;
 
   always_comb begin
     if (word_valid) begin
@@ -89,6 +98,26 @@
 
   assign ram_word = ram_rdata[40:0];
 
+  // Forget the word held at the output when its address is written, and at
+  // a release so that no scan or start-up state survives it
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      last_valid_q <= 1'b0;
+    end else if (word_valid) begin
+      if (word_first || last_addr_q == wr_addr_q) begin
+        last_valid_q <= 1'b0;
+      end
+    end else if (ram_ce) begin
+      last_valid_q <= 1'b1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!word_valid && ram_ce) begin
+      last_addr_q <= ram_addr;
+    end
+  end
+
   // Sequence the slot: write, read A, read B and capture A, capture B
   always_ff @(posedge clk) begin
     if (!rst_n) begin
--- a/rtl/mbrc_pipe.sv
+++ b/rtl/mbrc_pipe.sv
@@ -242,13 +242,37 @@
 
   assign range_error = range_error_q;
 
+  // Held coefficient words: the half of the last word read for band A, and
+  // the whole word read last for band B
+  logic [BAND_BITS-1:0]   held_a_q;
+  logic [2*BAND_BITS-1:0] held_b_q;
+  logic [5:0]             held_index_a_q;
+  logic [5:0]             held_index_b_q;
+  logic                   held_valid_a_q;
+  logic                   held_valid_b_q;
+  logic                   entry_band_b;
+  logic                   held_hit;
+
+  // Skip the read when the entering band holds the word of phase_next. A
+  // release always reads, so that no scan or start-up state survives it,
+  // and so does an entry in reset, whose word may never reach a held word.
+  assign entry_band_b = slot_q[0] | slot_q[2];
+
+  always_comb begin
+    if (entry_band_b) begin
+      held_hit = rst_n & held_valid_b_q & (held_index_b_q == phase_next);
+    end else begin
+      held_hit = rst_n & held_valid_a_q & (held_index_a_q == phase_next) & ~in_first;
+    end
+  end
+
   // Coefficient RAM: a command has the port, else the entering band's phase
   logic         ram_enable;
   logic         ram_write;
   logic [5:0]   ram_address;
   logic [255:0] ram_data;
 
-  assign ram_enable = command_q | entry;
+  assign ram_enable = command_q | (entry & ~held_hit);
   assign ram_write = command_q & command_write_q;
   assign ram_address = command_q ? command_addr_q : phase_next;
 
@@ -258,11 +282,39 @@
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
+      if (entry_a && !held_hit) begin
+        held_valid_a_q <= 1'b1;
+      end
+      if (first_a) begin
+        held_valid_b_q <= 1'b0;
+      end else if (entry_b && !held_hit) begin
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
@@ -317,17 +369,80 @@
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
+  // read; the gates sit behind the datapath gate, so the held words change
+  // only at the edges where release 1.1 loaded its stage-1 coefficients
+  logic held_a_clk;
+  logic held_b_clk;
+
+  mbrc_clock_gate u_held_a_gate (
+    .clk       (datapath_clk),
+    .enable    (load_a_q | copy_command),
+    .scan_en   (scan_en),
+    .gated_clk (held_a_clk)
+  );
+
+  mbrc_clock_gate u_held_b_gate (
+    .clk       (datapath_clk),
+    .enable    (load_b_q),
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
 
@@ -352,7 +467,7 @@
     .band         (band_q[0]),
     .window       (window),
     .mirror       (mirror_q[band_q[0]]),
-    .coefficients (filter_coefficient_q),
+    .coefficients (stage_coefficients[0 +: 12*FD_TAPS]),
     .y_i          (filter_i),
     .y_q          (filter_q),
     .saturated    (filter_saturated),
@@ -366,7 +481,7 @@
 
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
 
