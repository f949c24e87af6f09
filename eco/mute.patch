diff --git a/design.json b/design.json
index 6846533..1a8c0e3 100644
--- a/design.json
+++ b/design.json
@@ -107,7 +107,8 @@
       "+test=delay",
       "+test=deskew",
       "+test=saturation",
-      "+test=registers"
+      "+test=registers",
+      "+test=mute"
     ]
   },
   "spec": "doc/interface.rst",
diff --git a/model/mbrc_model.sv b/model/mbrc_model.sv
index 86809ab..c1a299b 100644
--- a/model/mbrc_model.sv
+++ b/model/mbrc_model.sv
@@ -135,6 +135,7 @@ package mbrc_model_pkg;
   class mbrc_settings;
     int delay [BANDS];
     bit mirror [BANDS];
+    bit mute [BANDS];
     int offset [BANDS];
     int increment [BANDS];
     bit [255:0] coefficient [2][PHASES];
@@ -150,6 +151,7 @@ package mbrc_model_pkg;
       for (int k = 0; k < BANDS; k++) begin
         delay[k] = 0;
         mirror[k] = k % 2 == 1;
+        mute[k] = 0;
         offset[k] = 0;
         increment[k] = 0;
       end
@@ -170,6 +172,7 @@ package mbrc_model_pkg;
       for (int k = 0; k < BANDS; k++) begin
         copy.delay[k] = delay[k];
         copy.mirror[k] = mirror[k];
+        copy.mute[k] = mute[k];
         copy.offset[k] = offset[k];
         copy.increment[k] = increment[k];
       end
@@ -192,6 +195,8 @@ package mbrc_model_pkg;
     int delay_change_value [BANDS][$];
     int mirror_change_index [BANDS][$];
     int mirror_change_value [BANDS][$];
+    int mute_change_index [BANDS][$];
+    int mute_change_value [BANDS][$];
     int offset_change_index [BANDS][$];
     int offset_change_value [BANDS][$];
     int increment_change_index [BANDS][$];
@@ -256,6 +261,20 @@ package mbrc_model_pkg;
       return value;
     endfunction
 
+    function void add_mute_change(int band, int index, bit value);
+      mute_change_index[band].push_back(index);
+      mute_change_value[band].push_back(value);
+    endfunction
+
+    function bit mute_at(int band, int index);
+      bit value;
+      value = settings.mute[band];
+      for (int c = 0; c < mute_change_index[band].size(); c++)
+        if (index >= mute_change_index[band][c])
+          value = mute_change_value[band][c];
+      return value;
+    endfunction
+
     function void add_offset_change(int band, int index, int value);
       offset_change_index[band].push_back(index);
       offset_change_value[band].push_back(value & 'hffff);
@@ -411,9 +430,22 @@ package mbrc_model_pkg;
         step();
     endfunction
 
+    // The mute acts where a sample enters the output register, so it is applied here and
+    // not in step(): a change may then be placed at a sample that step() has computed.
+    function result_t sent(int band, int index);
+      result_t result;
+      result = out[band][index];
+      if (mute_at(band, index)) begin
+        result.i = 0;
+        result.q = 0;
+        result.saturated = 0;
+      end
+      return result;
+    endfunction
+
     // output word of one pipe half, and of both halves in one cycle
     function bit [31:0] half_word(int band, int index);
-      return pack_result(out[band][index]);
+      return pack_result(sent(band, index));
     endfunction
 
     function bit [63:0] out_word(int index, int band_b);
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
diff --git a/tb/mbrc_model_selftest.sv b/tb/mbrc_model_selftest.sv
index 9b989c7..f85bab9 100644
--- a/tb/mbrc_model_selftest.sv
+++ b/tb/mbrc_model_selftest.sv
@@ -254,6 +254,46 @@ module mbrc_model_selftest;
       end
     end
 
+    // check the mute: I, Q and saturation zero from the sample given, tags kept
+    $display("selftest: band mute");
+    begin
+      static int wide_taps [TAPS] = '{2047, 2047, 2047, 2047, 2047, 2047};
+      settings = new();
+      fill_all(settings, identity, no_image);
+      settings.mute[2] = 1;
+      model = new(settings);
+      random_input(model, 80, 19);
+      model.add_trigger(25, 'h0);
+      model.add_mute_change(0, 20, 1);
+      model.add_mute_change(2, 30, 0);
+      model.run(80);
+      for (int m = 2; m < 80; m++)
+        for (int k = 0; k < BANDS; k++) begin
+          result_t sent;
+          bit muted;
+          muted = k == 0 ? m >= 20 : k == 2 ? m < 30 : 0;
+          sent = model.sent(k, m);
+          expect_equal($sformatf("mute I band %0d m %0d", k, m), sent.i, muted ? 0 : model.out[k][m].i);
+          expect_equal($sformatf("mute Q band %0d m %0d", k, m), sent.q, muted ? 0 : model.out[k][m].q);
+          expect_equal($sformatf("mute marker band %0d m %0d", k, m), sent.marker,
+                       m == 2 || m == 66);
+          expect_equal($sformatf("mute trigger band %0d m %0d", k, m), sent.trigger, m == 25);
+          expect_equal($sformatf("mute band bit %0d m %0d", k, m), sent.band, k % 2);
+        end
+      expect_equal("muted half word", model.half_word(0, 66), 32'h2000_0000);
+
+      // a saturated sample leaves without its flag
+      fill_all(settings, wide_taps, no_image);
+      settings.mute[2] = 0;
+      model = new(settings);
+      constant_input(model, 10, 511, -512);
+      model.add_mute_change(1, 8, 1);
+      model.run(10);
+      expect_equal("saturation before the mute", model.out[1][8].saturated, 1);
+      expect_equal("saturation flag muted", model.sent(1, 8).saturated, 0);
+      expect_equal("saturation flag of band 0 kept", model.sent(0, 8).saturated, 1);
+    end
+
     if (errors == 0)
       $display("selftest: %0d checks passed", checks);
     else
diff --git a/tb/mbrc_tb.sv b/tb/mbrc_tb.sv
index e295477..6dd133b 100644
--- a/tb/mbrc_tb.sv
+++ b/tb/mbrc_tb.sv
@@ -135,6 +135,7 @@ module mbrc_tb;
   `include "mbrc_tb_buffers.svh"
   `include "mbrc_tb_tests.svh"
   `include "mbrc_tb_tests_resets.svh"
+  `include "mbrc_tb_tests_mute.svh"
 
   // verdict
   task automatic finish_run();
@@ -206,6 +207,7 @@ module mbrc_tb;
       "deskew":      test_deskew();
       "saturation":  test_saturation();
       "registers":   test_registers();
+      "mute":        test_mute();
       default:       fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff --git a/tb/mbrc_tb_axi.svh b/tb/mbrc_tb_axi.svh
index 9f9de70..1fe2a2d 100644
--- a/tb/mbrc_tb_axi.svh
+++ b/tb/mbrc_tb_axi.svh
@@ -6,6 +6,7 @@
   localparam logic [15:0] STATUS_ADDRESS = 16'h08;
   localparam logic [15:0] EVENTS_ADDRESS = 16'h0C;
   localparam logic [15:0] MIRROR_ADDRESS = 16'h10;
+  localparam logic [15:0] MUTE_ADDRESS = 16'h14;
   localparam logic [15:0] DELAY_ADDRESS = 16'h20;
   localparam logic [15:0] OFFSET_ADDRESS = 16'h30;
   localparam logic [15:0] INC_ADDRESS = 16'h40;
@@ -69,6 +70,9 @@
     else if (word == MIRROR_ADDRESS)
       for (int k = 0; k < BANDS; k++)
         shadow.mirror[k] = data[k];
+    else if (word == MUTE_ADDRESS)
+      for (int k = 0; k < BANDS; k++)
+        shadow.mute[k] = data[k];
     else if (word >= DELAY_ADDRESS && word < DELAY_ADDRESS + 16)
       shadow.set_delay((word - DELAY_ADDRESS) / 4, int'(data[8:0]));
     else if (word >= OFFSET_ADDRESS && word < OFFSET_ADDRESS + 16)
@@ -384,3 +388,100 @@
     reg_write(CTRL_ADDRESS, 0);
     expect_quiet(cycle + 40);
   endtask
+
+  // Present the next write while the last one still waits for its response, and the next
+  // read while the last one waits for its data. The responses are held for some cycles, and
+  // the slave must take nothing new until they complete.
+  task automatic overlapped_writes(logic [15:0] first_address, logic [31:0] first_value,
+                                   logic [15:0] second_address, logic [31:0] second_value);
+    int addresses;
+    int data;
+    int responses;
+    addresses = 0;
+    data = 0;
+    responses = 0;
+    axi_tick();
+    s_axi_awaddr = first_address;
+    s_axi_awvalid = 1;
+    s_axi_wdata = first_value;
+    s_axi_wstrb = 4'hF;
+    s_axi_wvalid = 1;
+    s_axi_bready = 0;
+    for (int tick = 0; tick < 60 && responses < 2; tick++) begin
+      bit address_taken;
+      bit data_taken;
+      axi_settle();
+      address_taken = s_axi_awvalid && s_axi_awready === 1;
+      data_taken = s_axi_wvalid && s_axi_wready === 1;
+      if (s_axi_bvalid === 1 && s_axi_bready) begin
+        responses++;
+        if (s_axi_bresp !== OKAY)
+          fail($sformatf("overlapped write %0d answered %02b, expected OKAY", responses,
+                         s_axi_bresp));
+      end
+      axi_tick();
+      if (address_taken) begin
+        addresses++;
+        s_axi_awaddr = second_address;
+        s_axi_awvalid = addresses < 2;
+      end
+      if (data_taken) begin
+        data++;
+        s_axi_wdata = second_value;
+        s_axi_wvalid = data < 2;
+      end
+      s_axi_bready = tick >= 6;
+    end
+    s_axi_awvalid = 0;
+    s_axi_wvalid = 0;
+    s_axi_bready = 0;
+    if (responses < 2)
+      fail($sformatf("overlapped writes to 0x%02h and 0x%02h: %0d of 2 responses", first_address,
+                     second_address, responses));
+    reg_expect(first_address, first_value, "first of two overlapped writes");
+    reg_expect(second_address, second_value, "second of two overlapped writes");
+  endtask
+
+  task automatic overlapped_reads(logic [15:0] first_address, logic [31:0] first_value,
+                                  logic [15:0] second_address, logic [31:0] second_value);
+    int addresses;
+    int answers;
+    logic [31:0] data [2];
+    addresses = 0;
+    answers = 0;
+    axi_tick();
+    s_axi_araddr = first_address;
+    s_axi_arvalid = 1;
+    s_axi_rready = 0;
+    for (int tick = 0; tick < 60 && answers < 2; tick++) begin
+      bit address_taken;
+      axi_settle();
+      address_taken = s_axi_arvalid && s_axi_arready === 1;
+      if (s_axi_rvalid === 1 && s_axi_rready) begin
+        data[answers] = s_axi_rdata;
+        if (s_axi_rresp !== OKAY)
+          fail($sformatf("overlapped read %0d answered %02b, expected OKAY", answers + 1,
+                         s_axi_rresp));
+        answers++;
+      end
+      axi_tick();
+      if (address_taken) begin
+        addresses++;
+        s_axi_araddr = second_address;
+        s_axi_arvalid = addresses < 2;
+      end
+      s_axi_rready = tick >= 6;
+    end
+    s_axi_arvalid = 0;
+    s_axi_rready = 0;
+    if (answers < 2)
+      fail($sformatf("overlapped reads of 0x%02h and 0x%02h: %0d of 2 answers", first_address,
+                     second_address, answers));
+    else if (data[0] !== first_value || data[1] !== second_value)
+      fail($sformatf("overlapped reads of 0x%02h and 0x%02h returned 0x%08h and 0x%08h, expected 0x%08h and 0x%08h",
+                     first_address, second_address, data[0], data[1], first_value,
+                     second_value));
+    else
+      note($sformatf("overlapped reads of 0x%02h and 0x%02h answered in order", first_address,
+                     second_address));
+  endtask
diff --git a/tb/mbrc_tb_check.svh b/tb/mbrc_tb_check.svh
index b6e035a..cb678f4 100644
--- a/tb/mbrc_tb_check.svh
+++ b/tb/mbrc_tb_check.svh
@@ -23,6 +23,7 @@
   bit ignore_until_gap = 0;
   bit end_at_gap = 0;
   int mismatches = 0;
+  string start_miss = "";
 
   // triggers as sampled by the block, oldest first
   longint trigger_edge [$];
@@ -30,6 +31,19 @@
   int trigger_flags_seen = 0;
   int replaced_triggers = 0;
 
+  // MUTE writes followed to their edge. Edge 0 is the core edge at which s_axi_bvalid rises
+  // for the write, and a band takes the new value from its first sample loaded after it.
+  bit mute_write_due = 0;
+  bit [3:0] mute_write_value;
+  longint mute_edge = -1;
+  bit [3:0] mute_from;
+  bit [3:0] mute_to;
+  bit [1:0] mute_tags_due = '0;
+  int mute_first_edge [2];
+  int mute_edges_seen [2] = '{0, 0};
+  int mute_boundary_index [2] = '{-1, -1};
+  int quiet_cycles = 0;
+
   // statistics
   bit counting = 0;
   longint counted_cycles = 0;
@@ -85,6 +99,55 @@
     return 0;
   endfunction
 
+  // write MUTE and let the monitor place the change in the running segment
+  task automatic write_mute(logic [3:0] value, bit at_once = 0);
+    logic [1:0] response;
+    mute_write_value = value;
+    mute_write_due = 1;
+    axi_write(MUTE_ADDRESS, value, response, 4'hF, at_once, 1);
+  endtask
+
+  // Look for the response of a MUTE write. After 24 quiet cycles the stream has ended, and
+  // the next segment takes the value from the settings that it starts with.
+  function automatic void follow_mute_write();
+    quiet_cycles = out_valid === 1 ? 0 : quiet_cycles + 1;
+    if (quiet_cycles >= 24)
+      mute_tags_due = '0;
+    if (mute_write_due && s_axi_bvalid === 1) begin
+      mute_write_due = 0;
+      mute_edge = cycle;
+      for (int k = 0; k < BANDS; k++)
+        mute_from[k] = shadow.mute[k];
+      mute_to = mute_write_value;
+      mute_tags_due = quiet_cycles >= 24 ? 2'b00 : 2'b11;
+      mute_first_edge = '{-1, -1};
+    end
+  endfunction
+
+  // Place a pending MUTE change at the first sample of its band tag loaded after edge 0. The
+  // model must not run here, because the trigger of this sample is added after.
+  function automatic void place_mute_change(bit band, int index, longint load_edge);
+    if (!mute_tags_due[band] || load_edge <= mute_edge)
+      return;
+    mute_tags_due[band] = 0;
+    mute_first_edge[band] = int'(load_edge - mute_edge);
+    mute_boundary_index[band] = index;
+    for (int c = 0; c < candidates.size(); c++) begin
+      candidates[c].add_mute_change(band, index, mute_to[band]);
+      candidates[c].add_mute_change(band + 2, index, mute_to[band + 2]);
+    end
+    if (mute_tags_due == 0) begin
+      for (int b = 0; b < 2; b++)
+        if (mute_first_edge[b] == 1)
+          mute_edges_seen[b]++;
+      note($sformatf("MUTE %04b to %04b, response at edge %0d: first new samples at edge %0d (band tag 0) and %0d (band tag 1)",
+                     mute_from, mute_to, mute_edge, mute_first_edge[0], mute_first_edge[1]));
+      if (mute_first_edge[0] + mute_first_edge[1] != 3)
+        fail($sformatf("MUTE %04b to %04b: first new samples at edges %0d and %0d, expected 1 and 2 in a running stream",
+                       mute_from, mute_to, mute_first_edge[0], mute_first_edge[1]));
+    end
+  endfunction
+
   // fill a model with the aligned input it needs up to sample index
   function automatic void feed(mbrc_model model, int marker_word, int index);
     for (int k = 0; k < BANDS; k++)
@@ -262,18 +325,28 @@
     mbrc_model kept [$];
     int kept_word [$];
     int low;
+    int best_halves;
     low = cause_word - 2 * MARKER_PERIOD;
     if (low < 0)
       low = 0;
     low = (low + MARKER_PERIOD - 1) / MARKER_PERIOD * MARKER_PERIOD;
+    start_miss = "";
+    best_halves = 0;
     for (int marker_word = low; marker_word <= source_now(); marker_word += MARKER_PERIOD) begin
       mbrc_model model;
+      bit [63:0] expected;
       model = new(shadow.clone());
       if (phase >= 0 && sampled_edge >= load_edge - 24)
         model.add_trigger(2, phase);
-      if (expected_word(model, marker_word, 0, 2) === word) begin
+      expected = expected_word(model, marker_word, 0, 2);
+      if (expected === word) begin
         kept.push_back(model);
         kept_word.push_back(marker_word);
+      end else if ((expected[31:0] === word[31:0]) + (expected[63:32] === word[63:32]) > best_halves) begin
+        best_halves = (expected[31:0] === word[31:0]) + (expected[63:32] === word[63:32]);
+        start_miss = $sformatf(", the alignment on marker word %0d with MUTE %0b%0b%0b%0b fits one half and expects %s",
+                               marker_word, shadow.mute[3], shadow.mute[2], shadow.mute[1],
+                               shadow.mute[0], describe_word(expected));
       end
     end
     if (kept.size() == 0)
@@ -287,6 +360,8 @@
     expect_band = 1;
     segment_start_edge = load_edge;
     segment_start_time = $realtime - period_ns / 2.0;
+    mute_tags_due = '0;
+    mute_boundary_index = '{-1, -1};
     mask_low.delete();
     mask_high.delete();
     segments++;
@@ -301,14 +376,28 @@
     return 1;
   endfunction
 
-  function automatic void report_mismatch(bit [63:0] word, bit band, int index);
+  function automatic void report_mismatch(bit [63:0] word, bit band, int index,
+                                         longint load_edge);
+    string boundary;
     mismatches++;
+
+    // name a sample next to a MUTE change, with its edge counted from the write response
+    boundary = "";
+    if (mute_tags_due[band] && load_edge <= mute_edge && load_edge >= mute_edge - 1)
+      boundary = $sformatf(", the last sample of its band tag before MUTE %04b to %04b, loaded at edge %0d",
+                           mute_from, mute_to, load_edge - mute_edge);
+    else if (!mute_tags_due[band] && index == mute_boundary_index[band])
+      boundary = $sformatf(", the first sample of its band tag after MUTE %04b to %04b, loaded at edge %0d",
+                           mute_from, mute_to, mute_first_edge[band]);
     if (segment_active && candidates.size() > 0)
-      fail($sformatf("output band tag %0b sample %0d of the alignment on marker word %0d: got %s, expected %s",
+      fail($sformatf("output band tag %0b sample %0d of the alignment on marker word %0d: got %s, expected %s%0s",
                      band, index, candidate_word[0], describe_word(word),
-                     describe_word(expected_word(candidates[0], candidate_word[0], band, index))));
+                     describe_word(expected_word(candidates[0], candidate_word[0], band, index)),
+                     boundary));
     else
-      fail($sformatf("valid output that no alignment explains: got %s", describe_word(word)));
+      fail($sformatf("valid output that no alignment explains: got %s%0s", describe_word(word),
+                     start_miss));
+    start_miss = "";
   endfunction
 
   function automatic void take_output(bit [63:0] word, longint load_edge);
@@ -326,6 +415,8 @@
     index = band == 0 ? segment_index + 1 : segment_index;
 
     // the running segment
+    if (segment_active && band == expect_band)
+      place_mute_change(band, index, load_edge);
     if (segment_active && band == expect_band && match_segment(word, band, index, phase)) begin
       if (band == 1 && !previous_valid)
         fail($sformatf("out_valid dropped inside the pair of sample %0d", index));
@@ -346,7 +437,7 @@
     end
 
     // neither: report, then follow the first candidate to list later samples too
-    report_mismatch(word, band, index);
+    report_mismatch(word, band, index, load_edge);
     if (segment_active && band == expect_band) begin
       candidates = '{candidates[0]};
       candidate_word = '{candidate_word[0]};
@@ -361,6 +452,7 @@
   // sample the outputs between edges
   always @(negedge core_clk)
     if (started) begin
+      follow_mute_write();
       if (counting) begin
         counted_cycles++;
         if (out_valid === 1)
@@ -396,6 +488,68 @@
                      axi_edges_since(axi_reset_fell), s_axi_awready, s_axi_wready,
                      s_axi_arready, s_axi_bvalid, s_axi_rvalid));
 
+  // The slave takes one write and one read at a time, and answers only what it took. Follow
+  // the handshakes that each axi_clk edge will see, just before the edge, because some
+  // requests are presented after the driving point.
+  bit write_address_open = 0;
+  bit write_data_open = 0;
+  bit read_open = 0;
+  bit [4:0] handshake_faults = '0;
+
+  function automatic void handshake_fault(int rule, string message);
+    if (!handshake_faults[rule])
+      fail(message);
+    handshake_faults[rule] = 1;
+  endfunction
+
+  function automatic void follow_handshakes();
+    if (!started || axi_rst_n !== 1) begin
+      write_address_open = 0;
+      write_data_open = 0;
+      read_open = 0;
+      return;
+    end
+
+    // responses only for what was taken
+    if (s_axi_bvalid === 1 && !(write_address_open && write_data_open))
+      handshake_fault(0, $sformatf("s_axi_bvalid high with no write taken (address %0b, data %0b)",
+                                   write_address_open, write_data_open));
+    if (s_axi_rvalid === 1 && !read_open)
+      handshake_fault(1, "s_axi_rvalid high with no read taken");
+    if (s_axi_bvalid === 1 && s_axi_bready) begin
+      write_address_open = 0;
+      write_data_open = 0;
+    end
+    if (s_axi_rvalid === 1 && s_axi_rready)
+      read_open = 0;
+
+    // no second address or data before the response
+    if (s_axi_awvalid && s_axi_awready === 1) begin
+      if (write_address_open)
+        handshake_fault(2, $sformatf("write address 0x%04h taken while the last write awaits its response",
+                                     s_axi_awaddr));
+      write_address_open = 1;
+    end
+    if (s_axi_wvalid && s_axi_wready === 1) begin
+      if (write_data_open)
+        handshake_fault(3, $sformatf("write data 0x%08h taken while the last write awaits its response",
+                                     s_axi_wdata));
+      write_data_open = 1;
+    end
+    if (s_axi_arvalid && s_axi_arready === 1) begin
+      if (read_open)
+        handshake_fault(4, $sformatf("read address 0x%04h taken while the last read awaits its data",
+                                     s_axi_araddr));
+      read_open = 1;
+    end
+  endfunction
+
+  initial forever begin
+    axi_tick();
+    #(period_ns * 7.0 / 16.0);
+    follow_handshakes();
+  end
+
   // waits on the stream
   task automatic wait_aligned(int timeout_cycles = 3000);
     for (int i = 0; i < timeout_cycles; i++) begin
diff --git a/tb/mbrc_tb_lanes.svh b/tb/mbrc_tb_lanes.svh
index ac28b21..63b0f00 100644
--- a/tb/mbrc_tb_lanes.svh
+++ b/tb/mbrc_tb_lanes.svh
@@ -11,9 +11,12 @@
   int lane_skew [4] = '{0, 0, 0, 0};
   int lane_last_word [4] = '{-1, -1, -1, -1};
   int lane_mute_until [4] = '{-1, -1, -1, -1};
+  int lane_false_from [4] = '{-1, -1, -1, -1};
+  int lane_false_to [4] = '{-1, -1, -1, -1};
   int lane_word [4] = '{-1, -1, -1, -1};
   bit [3:0] rx_running = 4'hF;
   real lane_period [4] = '{4.0, 4.0, 4.0, 4.0};
+  real lane_stretch [4] = '{0.0, 0.0, 0.0, 0.0};
 
   // when each lane took the words of each marker and the word after it
   realtime marker_write_time [4][int];
@@ -76,14 +79,19 @@
 
   // Drive the word for the lane's next rising edge. A lane whose skew grew pauses, one whose
   // skew shrank or that is muted loses words. Words are also sent during rx reset, which the
-  // block must ignore, and idle cycles carry noise and stray markers.
+  // block must ignore, and idle cycles carry noise and stray markers. A long rx reset sends
+  // false marker words instead.
   task automatic drive_lane(int k);
     int slot;
     int word;
     slot = lane_slot[k] + 1;
     word = slot - lane_skew[k];
     lane_word[k] = -1;
-    if (slot < lane_mute_until[k] || word <= lane_last_word[k] || word < 0) begin
+    if (slot >= lane_false_from[k] && slot <= lane_false_to[k]) begin
+      lane_valid[k] = 1;
+      lane_data[k] = {tb_random(), tb_random()};
+      lane_marker[k] = 1;
+    end else if (slot < lane_mute_until[k] || word <= lane_last_word[k] || word < 0) begin
       lane_valid[k] = 0;
       lane_data[k] = {tb_random(), tb_random()};
       lane_marker[k] = tb_random() % 4 == 0;
@@ -97,6 +105,7 @@
   endtask
 
   task automatic run_lane(int k);
+    real stretch;
     #(lane_phase[k] * period_ns);
     forever begin
       lane_slot[k]++;
@@ -105,10 +114,12 @@
         if (lane_valid[k] && lane_word[k] >= 0 && lane_word[k] % MARKER_PERIOD <= 1)
           marker_write_time[k][lane_word[k]] = $realtime;
       end
-      #(lane_period[k] / 2.0 * period_ns);
+      stretch = lane_stretch[k];
+      lane_stretch[k] = 0.0;
+      #((lane_period[k] + stretch) / 2.0 * period_ns);
       rx_clk[k] = 0;
       drive_lane(k);
-      #(lane_period[k] / 2.0 * period_ns);
+      #((lane_period[k] + stretch) / 2.0 * period_ns);
     end
   endtask
 
@@ -183,6 +194,13 @@
     note($sformatf("lane %0d ran %0d words ahead", k, lane_slot[k] - lane_slot[0]));
   endtask
 
+  // Stretch the next clock period of every lane by a number of core periods. No word is lost,
+  // and the read pattern can move against axi_clk.
+  task automatic lanes_stretch(real cycles);
+    for (int k = 0; k < 4; k++)
+      lane_stretch[k] = cycles;
+  endtask
+
   // all lanes pause together, so the stream pauses without losing alignment
   task automatic source_pause(int words);
     for (int k = 0; k < 4; k++)
@@ -282,9 +300,13 @@
     rx_rst_n[k] = 1;
   endtask
 
+  // Once the reset has acted, the lane sends false marker words until it ends. The block
+  // must write none of them, so they only cost the real words of those slots.
   task automatic pulse_rx_reset(int k, int slots);
     @(negedge rx_clk[k]);
     rx_rst_n[k] = 0;
+    lane_false_from[k] = lane_slot[k] + 4;
+    lane_false_to[k] = lane_slot[k] + slots;
     repeat (slots)
       @(negedge rx_clk[k]);
     rx_rst_n[k] = 1;
diff --git a/tb/mbrc_tb_tests.svh b/tb/mbrc_tb_tests.svh
index 9473ebf..af2616c 100644
--- a/tb/mbrc_tb_tests.svh
+++ b/tb/mbrc_tb_tests.svh
@@ -383,8 +383,8 @@
     reg_write(DELAY_ADDRESS, 256);
     reg_write(DELAY_ADDRESS + 4, 100);
     reg_write(DELAY_ADDRESS + 8, 2);
-    reg_write(DELAY_ADDRESS + 12, 37);
-    enable_stream("delays 256, 100, 2 and 37");
+    reg_write(DELAY_ADDRESS + 12, 165);
+    enable_stream("delays 256, 100, 2 and 165");
     wait_aligned();
     wait_pairs(500);
     expect_streaming_status("after the delay run");
diff --git a/tb/mbrc_tb_tests_mute.svh b/tb/mbrc_tb_tests_mute.svh
new file mode 100644
index 0000000..f4068c5
--- /dev/null
+++ b/tb/mbrc_tb_tests_mute.svh
@@ -0,0 +1,184 @@
+// Mantova-BRC testbench: band mute run
+
+  // muted samples seen, and those of them that carried a marker, a trigger or saturation
+  int muted_samples [BANDS] = '{0, 0, 0, 0};
+  int muted_markers = 0;
+  int muted_triggers = 0;
+  int muted_saturations = 0;
+
+  // count the muted samples of the running segment before it ends
+  function automatic void count_muted();
+    mbrc_model model;
+    if (candidates.size() == 0) begin
+      fail("no segment to count muted samples in");
+      return;
+    end
+    model = candidates[0];
+    for (int k = 0; k < BANDS; k++)
+      for (int m = 2; m < model.count; m++)
+        if (model.mute_at(k, m)) begin
+          muted_samples[k]++;
+          muted_markers += model.out[k][m].marker;
+          muted_triggers += model.out[k][m].trigger;
+          muted_saturations += model.out[k][m].saturated;
+        end
+  endfunction
+
+  // write MUTE while streaming, read it back and let the stream run
+  task automatic mute_step(logic [3:0] value, int pairs);
+    write_mute(value);
+    reg_expect(MUTE_ADDRESS, value, $sformatf("MUTE after a write of %04b", value));
+    wait_pairs(pairs);
+  endtask
+
+  task automatic test_mute();
+    logic [31:0] data;
+    logic [31:0] old_value;
+    logic [1:0] response;
+    real samples_per_cycle;
+    int same_cycle;
+
+    // MUTE written while stopped applies from the first sample
+    reset_all();
+    make_coefficients(COEFFICIENTS_SATURATING);
+    note("loading the coefficient memories");
+    load_coefficients();
+    write_band_settings('{0, 1, 0, 2}, '{0, 'h2000, 'h4000, 'h6000}, '{'h400, 'h3F0, 'h410, 'h3E0},
+                        4'h6);
+    write_mute(4'h6);
+    reg_expect(MUTE_ADDRESS, 'h6, "MUTE written while stopped");
+    enable_stream("first enable with bands 1 and 2 muted");
+    wait_aligned();
+    wait_pairs(40);
+
+    // single bands while streaming
+    mute_step(4'h0, 40);
+    mute_step(4'h4, 70);
+    mute_step(4'h0, 30);
+
+    // Stretch one lane clock period by five core periods. The buffers run dry, and the reads
+    // resume at the other phase of axi_clk, so band tag 0 now comes first after edge 0.
+    lanes_stretch(5.0);
+    wait_pairs(30);
+
+    // conjugate pairs, with a trigger on muted samples
+    write_mute(4'h3);
+    reg_expect(MUTE_ADDRESS, 'h3, "MUTE after a write of 0011");
+    wait_pairs(20);
+    fire_trigger('h3000);
+    wait_pairs(50);
+    write_mute(4'hC);
+    reg_expect(MUTE_ADDRESS, 'hC, "MUTE after a write of 1100");
+    wait_pairs(20);
+    fire_trigger('h9000);
+    wait_pairs(50);
+
+    // every band muted: out_valid and the tags go on as before
+    write_mute(4'hF);
+    measure_throughput(200, samples_per_cycle);
+    if (samples_per_cycle < 1.99)
+      fail($sformatf("%0.3f samples per cycle with every band muted, expected 2", samples_per_cycle));
+    reg_expect(MUTE_ADDRESS, 'hF, "MUTE after a write of 1111");
+    mute_step(4'h0, 30);
+
+    // a write and a read accepted in the same cycle: the read returns the old value
+    same_cycle = 0;
+    for (int i = 0; i < 3; i++) begin
+      logic [3:0] value;
+      value = i == 0 ? 4'h9 : i == 1 ? 4'h6 : 4'h2;
+      reg_read(MUTE_ADDRESS, old_value);
+      fork
+        write_mute(value);
+        reg_read(MUTE_ADDRESS, data);
+      join
+      if (read_accept_edge == write_accept_edge)
+        same_cycle++;
+      if (read_accept_edge <= write_accept_edge ? data !== old_value : data !== value)
+        fail($sformatf("read of MUTE accepted at edge %0d with the write of %04b at edge %0d returned 0x%08h",
+                       read_accept_edge, value, write_accept_edge, data));
+      else
+        note($sformatf("write and read of MUTE accepted at edges %0d and %0d, read 0x%08h",
+                       write_accept_edge, read_accept_edge, data));
+      reg_expect(MUTE_ADDRESS, value, "MUTE after the write and read");
+      wait_pairs(30);
+    end
+    if (same_cycle == 0)
+      fail("no write and read of MUTE were accepted in the same cycle");
+    count_muted();
+
+    // a write during a core reset completes and applies after the new alignment
+    fork
+      pulse_core_reset(30.0 * period_ns);
+      begin
+        wait_cycles(8);
+        write_mute(4'hA);
+        if (core_rst_n)
+          fail("the MUTE write meant for the core reset completed after it");
+        reg_expect(MUTE_ADDRESS, 'hA, "MUTE written during a core reset");
+      end
+    join
+    wait_aligned();
+    wait_pairs(60);
+    mute_step(4'h5, 40);
+    count_muted();
+
+    // a core reset alone keeps MUTE
+    pulse_core_reset(10.0 * period_ns);
+    reg_expect(MUTE_ADDRESS, 'h5, "MUTE after a core reset");
+    wait_aligned();
+    wait_pairs(60);
+    mute_step(4'hA, 40);
+    count_muted();
+
+    // a write presented in the first cycle after axi_rst_n waits for ready
+    axi_tick();
+    assert_axi_reset();
+    shadow.reset_registers();
+    enabled = 0;
+    expect_quiet(cycle + 40);
+    repeat (4)
+      axi_tick();
+    axi_rst_n = 1;
+    write_mute(4'h5, 1);
+    if (ready_wait_ticks > 6)
+      fail($sformatf("MUTE write at the release of axi_rst_n accepted after %0d axi cycles",
+                     ready_wait_ticks));
+    else
+      note($sformatf("MUTE write presented at the release of axi_rst_n accepted after %0d axi cycles",
+                     ready_wait_ticks));
+    reg_expect(MUTE_ADDRESS, 'h5, "MUTE written at the release of axi_rst_n");
+
+    // a second pulse clears it, seen by a read presented at the release
+    axi_tick();
+    assert_axi_reset();
+    shadow.reset_registers();
+    repeat (3)
+      axi_tick();
+    axi_rst_n = 1;
+    axi_read(MUTE_ADDRESS, data, response, 1);
+    if (response !== OKAY || data !== 0 || ready_wait_ticks > 6)
+      fail($sformatf("MUTE read at the release of axi_rst_n: response %02b, data 0x%08h after %0d axi cycles",
+                     response, data, ready_wait_ticks));
+    else
+      note($sformatf("MUTE read at the release of axi_rst_n: 0x%08h after %0d axi cycles", data,
+                     ready_wait_ticks));
+
+    // the stream starts again with no band muted
+    enable_stream("enable after axi_rst_n");
+    wait_aligned();
+    wait_pairs(60);
+    expect_events(0, "after the mute run");
+
+    // confirm that the run reached the cases it was written for
+    note($sformatf("muted samples per band %0d %0d %0d %0d, with a marker %0d, a trigger %0d, saturation %0d",
+                   muted_samples[0], muted_samples[1], muted_samples[2], muted_samples[3],
+                   muted_markers, muted_triggers, muted_saturations));
+    if (muted_samples[0] == 0 || muted_samples[1] == 0 || muted_samples[2] == 0 ||
+        muted_samples[3] == 0)
+      fail("some band was never muted");
+    if (muted_markers == 0 || muted_triggers == 0 || muted_saturations == 0)
+      fail("no muted sample carried a marker, a trigger or saturation");
+    if (mute_edges_seen[0] == 0 || mute_edges_seen[1] == 0)
+      fail($sformatf("band tag 0 took the new MUTE value at edge 1 in %0d writes and band tag 1 in %0d, expected both",
+                     mute_edges_seen[0], mute_edges_seen[1]));
+  endtask
diff --git a/tb/mbrc_tb_tests_resets.svh b/tb/mbrc_tb_tests_resets.svh
index 05a5468..4e16ad5 100644
--- a/tb/mbrc_tb_tests_resets.svh
+++ b/tb/mbrc_tb_tests_resets.svh
@@ -105,13 +105,13 @@
                 4'h5);
     wait_pairs(80);
 
-    // Reset one lane alone for less than one rx_clk cycle, then for 3, 10 and 20 cycles,
+    // Reset one lane alone for less than one rx_clk cycle, then for 3, 10, 20 and 16 cycles,
     // each starting just after a marker so that the lane is back before the next one.
-    for (int i = 0; i < 4; i++) begin
+    for (int i = 0; i < 5; i++) begin
       int slots;
       int lane;
-      slots = i == 0 ? 0 : i == 1 ? 3 : i == 2 ? 10 : 20;
-      lane = i == 0 ? 0 : i == 1 ? 1 : 3;
+      slots = i == 0 ? 0 : i == 1 ? 3 : i == 2 ? 10 : i == 3 ? 20 : 16;
+      lane = i == 0 ? 0 : i == 1 || i == 4 ? 1 : 3;
       wait_after_marker(2);
       expect_alignment($sformatf("lane %0d reset of %0d cycles", lane, slots));
       fork
@@ -186,7 +186,7 @@
                      data));
     else
       note($sformatf("STATUS 0x%08h after axi_rst_n", data));
-    expect_events(4, "after axi_rst_n");
+    expect_events(5, "after axi_rst_n");
     for (int i = 0; i < 3; i++) begin
       bit [255:0] word;
       int pipe;
@@ -206,7 +206,7 @@
     expect_streaming_status("after the restart");
   endtask
 
-  // DR-6: lane pause, lane stops of 40 and 200 ns, and a one-word slip
+  // DR-6: lane pause, lane stops of 40 and 200 ns, a one-word slip and lane overflows
   task automatic test_lane_stops();
     int events;
     logic [31:0] status;
@@ -267,6 +267,17 @@
     read_events(events);
     note($sformatf("EVENTS %0d after the overflow", events));
     expect_streaming_status("after the overflow");
+
+    // the same on lanes 1 and 2, each with OVERFLOW cleared first
+    for (int k = 1; k <= 2; k++) begin
+      clear_status();
+      expect_alignment($sformatf("lane %0d overflow", k));
+      lane_burst(k, 3.0, 40);
+      wait_aligned();
+      wait_pairs(100);
+      expect_status_bits(1 << OVERFLOW_BIT, $sformatf("after the lane %0d overflow", k));
+      expect_streaming_status($sformatf("after the lane %0d overflow", k));
+    end
   endtask
 
   // Read COEF_CMD back to back while a command runs. The bit of the other command was
@@ -308,6 +319,7 @@
     reg_expect(STATUS_ADDRESS, 0, "STATUS reset value", 32'hFFFF_FFF0);
     reg_expect(EVENTS_ADDRESS, 0, "EVENTS reset value");
     reg_expect(MIRROR_ADDRESS, 'hA, "MIRROR reset value");
+    reg_expect(MUTE_ADDRESS, 0, "MUTE reset value");
     for (int k = 0; k < BANDS; k++) begin
       reg_expect(DELAY_ADDRESS + 4 * k, 0, "DELAY reset value");
       reg_expect(OFFSET_ADDRESS + 4 * k, 0, "OFFSET reset value");
@@ -322,6 +334,21 @@
     reg_expect(CTRL_ADDRESS, 0, "CTRL with ENABLE clear");
     reg_write(MIRROR_ADDRESS, 'hFFFF_FFF3);
     reg_expect(MIRROR_ADDRESS, 'h3, "MIRROR field");
+    reg_write(MUTE_ADDRESS, 'hFFFF_FFFF);
+    reg_expect(MUTE_ADDRESS, 'hF, "MUTE field");
+    axi_write(MUTE_ADDRESS, 'h0000_0000, response, 4'b1110);
+    if (response !== OKAY)
+      fail($sformatf("write of MUTE without byte 0 answered %02b, expected OKAY", response));
+    reg_expect(MUTE_ADDRESS, 'hF, "MUTE after a write without byte 0");
+    axi_write(MUTE_ADDRESS + 2, 'hFFFF_FF05, response, 4'b0001);
+    if (response !== OKAY)
+      fail($sformatf("write of MUTE at its byte address 2 answered %02b, expected OKAY", response));
+    reg_expect(MUTE_ADDRESS, 'h5, "MUTE after a write of byte 0 at its byte address 2");
+    reg_write(MUTE_ADDRESS, 'hA);
+    axi_read(MUTE_ADDRESS + 1, data, response);
+    if (response !== OKAY || data !== 'hA)
+      fail($sformatf("read of MUTE at its byte address 1 answered %02b with 0x%08h, expected OKAY and 0xA",
+                     response, data));
     reg_write(DELAY_ADDRESS, 'hFFFF_FFFF);
     reg_expect(DELAY_ADDRESS, 256, "DELAY_0 after a write of all ones");
     reg_write(DELAY_ADDRESS + 4, 257);
@@ -346,6 +373,11 @@
     reg_expect(OFFSET_ADDRESS + 12, 'hA5A5, "OFFSET_3 after a write with the address 4 cycles late");
     axi_write(OFFSET_ADDRESS + 14, 'h0000_1357, response);
     reg_expect(OFFSET_ADDRESS + 12, 'h1357, "OFFSET_3 after a write to its byte address 2");
+
+    // a second write or read presented before the first one's response
+    overlapped_writes(OFFSET_ADDRESS + 8, 'h2468, OFFSET_ADDRESS + 12, 'h7531);
+    overlapped_reads(OFFSET_ADDRESS + 12, 'h7531, ID_ADDRESS, ID_VALUE);
+    overlapped_reads(OFFSET_ADDRESS + 8, 'h2468, OFFSET_ADDRESS + 12, 'h7531);
     shadow.reset_registers();
     for (int k = 0; k < BANDS; k++) begin
       reg_write(DELAY_ADDRESS + 4 * k, 0);
@@ -353,6 +385,7 @@
       reg_write(INC_ADDRESS + 4 * k, 0);
     end
     reg_write(MIRROR_ADDRESS, 'hA);
+    reg_write(MUTE_ADDRESS, 0);
 
     // a write and a read of one register in the same cycle, on a setting and on staging
     for (int i = 0; i < 6; i++) begin
@@ -376,9 +409,9 @@
     reg_write(COEF_DATA_ADDRESS + 20, 0);
 
     // unmapped addresses
-    axi_read('h14, data, response);
+    axi_read('h18, data, response);
     if (response !== DECERR || data !== 0)
-      fail($sformatf("read of 0x14 answered %02b with 0x%08h, expected DECERR and 0", response,
+      fail($sformatf("read of 0x18 answered %02b with 0x%08h, expected DECERR and 0", response,
                      data));
     axi_read('h80, data, response);
     if (response !== DECERR || data !== 0)
