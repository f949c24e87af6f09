diff -ruN eco1src/design.json eco2src/design.json
--- eco1src/design.json	2026-12-21 18:24:26.949552383 +0000
+++ eco2src/design.json	2026-12-21 18:32:07.158345634 +0000
@@ -100,7 +100,7 @@
       "+test=workload",
       "+test=latency",
       "+test=phase",
-      "+test=trigger",
+      "+test=trigger,trig_mask",
       "+test=core_reset",
       "+test=port_resets",
       "+test=lane_stops",
diff -ruN eco1src/model/mbrc_model.sv eco2src/model/mbrc_model.sv
--- eco1src/model/mbrc_model.sv	2026-12-21 18:24:26.948160921 +0000
+++ eco2src/model/mbrc_model.sv	2026-12-21 18:30:38.010749366 +0000
@@ -183,6 +183,57 @@
     endfunction
   endclass
 
+  // CTRL.TRIG_MASK along the core_clk edges. Edge 0 of a CTRL write is the edge at which
+  // s_axi_bvalid rises for it: trig_valid sampled at edge 0 or earlier is judged by the old
+  // value, and from edge 1 on by the new one.
+  class mbrc_trigger_mask;
+    bit value;
+    longint change_edge [$];
+    bit change_value [$];
+    bit change_written [$];
+
+    function new();
+      value = 0;
+    endfunction
+
+    // a CTRL write answered at response_edge; only byte 0 carries the mask
+    function void write_ctrl(longint response_edge, bit [31:0] data, bit [3:0] strobe);
+      if (!strobe[0])
+        return;
+      value = data[1];
+      change_edge.push_back(response_edge + 1);
+      change_value.push_back(data[1]);
+      change_written.push_back(1);
+    endfunction
+
+    // axi_rst_n clears the mask; a core reset does not come here
+    function void register_reset(longint from_edge);
+      value = 0;
+      change_edge.push_back(from_edge);
+      change_value.push_back(0);
+      change_written.push_back(0);
+    endfunction
+
+    function bit [31:0] ctrl_read(bit enable);
+      return {30'b0, value, enable};
+    endfunction
+
+    function bit at(longint core_edge);
+      bit masked;
+      masked = 0;
+      for (int c = 0; c < change_edge.size(); c++)
+        if (core_edge >= change_edge[c])
+          masked = change_value[c];
+      return masked;
+    endfunction
+
+    // A masked cycle of trig_valid is no trigger: it marks no sample, loads no phase and
+    // does not replace a pending trigger, so it must be dropped before the pair rule.
+    function bit passes(longint sampled_edge);
+      return !at(sampled_edge);
+    endfunction
+  endclass
+
   // sample-level model of the four bands from one release on
   class mbrc_model;
     mbrc_settings settings;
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
 
diff -ruN eco1src/tb/mbrc_tb.sv eco2src/tb/mbrc_tb.sv
--- eco1src/tb/mbrc_tb.sv	2026-12-21 18:24:26.943833510 +0000
+++ eco2src/tb/mbrc_tb.sv	2026-12-21 18:30:28.145182449 +0000
@@ -136,6 +136,7 @@
   `include "mbrc_tb_tests.svh"
   `include "mbrc_tb_tests_resets.svh"
   `include "mbrc_tb_tests_mute.svh"
+  `include "mbrc_tb_tests_trig_mask.svh"
 
   // verdict
   task automatic finish_run();
@@ -176,10 +177,26 @@
       finish_run();
     end
 
+  // A run may name several tests, separated by commas, which then follow each other.
+  function automatic void split_tests(string names, ref string tests [$]);
+    int start;
+    start = 0;
+    for (int i = 0; i <= names.len(); i++)
+      if (i == names.len() || names[i] == ",") begin
+        tests.push_back(names.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
   // watchdog
   initial begin
     longint limit;
-    limit = 40000;
+    string names;
+    string tests [$];
+    names = "workload";
+    void'($value$plusargs("test=%s", names));
+    split_tests(names, tests);
+    limit = 40000 * tests.size();
     void'($value$plusargs("watchdog_cycles=%d", limit));
     #(limit * period_ns);
     fail($sformatf("watchdog: run %s did not end within %0d core cycles", test_name, limit));
@@ -188,6 +205,7 @@
 
   // run selection
   initial begin
+    string tests [$];
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("test=%s", test_name));
     report::test_name = test_name;
@@ -195,21 +213,27 @@
     stimulus::seed = seed;
     $display("[%s] core period %0.3f ns, seed %0d", test_name, period_ns, seed);
     start_lanes();
-    case (test_name)
-      "workload":    test_workload();
-      "latency":     test_latency();
-      "phase":       test_phase();
-      "trigger":     test_trigger();
-      "core_reset":  test_core_reset();
-      "port_resets": test_port_resets();
-      "lane_stops":  test_lane_stops();
-      "delay":       test_delay();
-      "deskew":      test_deskew();
-      "saturation":  test_saturation();
-      "registers":   test_registers();
-      "mute":        test_mute();
-      default:       fail($sformatf("unknown test %s", test_name));
-    endcase
+    split_tests(test_name, tests);
+    foreach (tests[t]) begin
+      if (tests.size() > 1)
+        note($sformatf("test %s", tests[t]));
+      case (tests[t])
+        "workload":    test_workload();
+        "latency":     test_latency();
+        "phase":       test_phase();
+        "trigger":     test_trigger();
+        "core_reset":  test_core_reset();
+        "port_resets": test_port_resets();
+        "lane_stops":  test_lane_stops();
+        "delay":       test_delay();
+        "deskew":      test_deskew();
+        "saturation":  test_saturation();
+        "registers":   test_registers();
+        "mute":        test_mute();
+        "trig_mask":   test_trig_mask();
+        default:       fail($sformatf("unknown test %s", tests[t]));
+      endcase
+    end
     finish_run();
   end
 
diff -ruN eco1src/tb/mbrc_tb_axi.svh eco2src/tb/mbrc_tb_axi.svh
--- eco1src/tb/mbrc_tb_axi.svh	2026-12-21 18:24:26.944024232 +0000
+++ eco2src/tb/mbrc_tb_axi.svh	2026-12-21 18:29:37.239368687 +0000
@@ -28,9 +28,10 @@
   localparam int RANGE_ERR_LOW = 10;
   localparam int COEF_ERR_BIT = 14;
 
-  // settings as written, and the enable bit
+  // settings as written, the enable bit and the trigger mask by edge
   mbrc_settings shadow = new();
   bit enabled = 0;
+  mbrc_trigger_mask trigger_mask = new();
 
   // edges of the last accepted write and read, and of the last write response
   longint write_accept_edge;
@@ -62,11 +63,14 @@
   endtask
 
   // track the settings that a write leaves in the block
-  function automatic void shadow_write(logic [15:0] address, logic [31:0] data);
+  function automatic void shadow_write(logic [15:0] address, logic [31:0] data,
+                                        logic [3:0] strobe = 4'hF);
     int word;
     word = address & 16'hFFFC;
-    if (word == CTRL_ADDRESS)
-      enabled = data[0];
+    if (word == CTRL_ADDRESS) begin
+      if (strobe[0])
+        enabled = data[0];
+    end
     else if (word == MIRROR_ADDRESS)
       for (int k = 0; k < BANDS; k++)
         shadow.mirror[k] = data[k];
@@ -201,6 +205,10 @@
       end
     end
     s_axi_bready = 0;
+
+    // Every CTRL write moves the trigger mask, tracked or not, from the edge after its response.
+    if (write_response === OKAY && (write_address & 16'hFFFC) == CTRL_ADDRESS)
+      trigger_mask.write_ctrl(write_response_edge, write_data, write_strobe);
     if (write_response !== 2'bxx && (write_address & 16'hFFFC) == COEF_CMD_ADDRESS &&
         write_strobe[2] && write_data[17:16] != 0)
       time_command(write_data, write_response);
@@ -208,7 +216,7 @@
       if (write_response !== OKAY)
         fail($sformatf("write of 0x%08h to 0x%02h answered %02b, expected OKAY", write_data,
                        write_address, write_response));
-      shadow_write(write_address, write_data);
+      shadow_write(write_address, write_data, write_strobe);
     end
     write_address_delay = 0;
     write_data_delay = 0;
diff -ruN eco1src/tb/mbrc_tb_check.svh eco2src/tb/mbrc_tb_check.svh
--- eco1src/tb/mbrc_tb_check.svh	2026-12-21 18:24:26.944195541 +0000
+++ eco2src/tb/mbrc_tb_check.svh	2026-12-21 18:29:44.944123298 +0000
@@ -30,6 +30,13 @@
   int trigger_value [$];
   int trigger_flags_seen = 0;
   int replaced_triggers = 0;
+  int masked_triggers = 0;
+  int masked_on_pending = 0;
+
+  // triggers near a CTRL write that fell on the pair named, for the mismatch report
+  string trigger_story = "";
+  string story_text = "";
+  int story_index = -1;
 
   // MUTE writes followed to their edge. Edge 0 is the core edge at which s_axi_bvalid rises
   // for the write, and a band takes the new value from its first sample loaded after it.
@@ -184,15 +191,25 @@
 
   // The triggered pair is the first whose band-A sample is loaded at edge 13 or later after
   // the trigger was sampled, and a later trigger for the same pair replaces an earlier one.
+  // A cycle that TRIG_MASK masks is dropped here, so it can neither mark nor replace.
   function automatic int take_trigger(longint load_edge, output longint sampled_edge);
     int phase;
     phase = -1;
     sampled_edge = -1;
     while (trigger_edge.size() > 0 && trigger_edge[0] + 13 <= load_edge) begin
-      if (phase >= 0)
-        replaced_triggers++;
-      phase = trigger_value[0];
-      sampled_edge = trigger_edge[0];
+      bit passes;
+      passes = trigger_mask.passes(trigger_edge[0]);
+      tell_trigger(trigger_edge[0], trigger_value[0], passes);
+      if (!passes) begin
+        masked_triggers++;
+        if (phase >= 0)
+          masked_on_pending++;
+      end else begin
+        if (phase >= 0)
+          replaced_triggers++;
+        phase = trigger_value[0];
+        sampled_edge = trigger_edge[0];
+      end
       void'(trigger_edge.pop_front());
       void'(trigger_value.pop_front());
     end
@@ -362,6 +379,7 @@
     segment_start_time = $realtime - period_ns / 2.0;
     mute_tags_due = '0;
     mute_boundary_index = '{-1, -1};
+    story_index = -1;
     mask_low.delete();
     mask_high.delete();
     segments++;
@@ -389,6 +407,8 @@
     else if (!mute_tags_due[band] && index == mute_boundary_index[band])
       boundary = $sformatf(", the first sample of its band tag after MUTE %04b to %04b, loaded at edge %0d",
                            mute_from, mute_to, mute_first_edge[band]);
+    else if (index == story_index)
+      boundary = {", the pair of ", story_text};
     if (segment_active && candidates.size() > 0)
       fail($sformatf("output band tag %0b sample %0d of the alignment on marker word %0d: got %s, expected %s%0s",
                      band, index, candidate_word[0], describe_word(word),
@@ -413,6 +433,11 @@
     if (band == 0)
       phase = take_trigger(load_edge, sampled_edge);
     index = band == 0 ? segment_index + 1 : segment_index;
+    if (band == 0 && trigger_story != "") begin
+      story_index = index;
+      story_text = trigger_story;
+      trigger_story = "";
+    end
 
     // the running segment
     if (segment_active && band == expect_band)
diff -ruN eco1src/tb/mbrc_tb_lanes.svh eco2src/tb/mbrc_tb_lanes.svh
--- eco1src/tb/mbrc_tb_lanes.svh	2026-12-21 18:24:26.944363036 +0000
+++ eco2src/tb/mbrc_tb_lanes.svh	2026-12-21 18:29:37.239911697 +0000
@@ -220,6 +220,7 @@
     core_rst_n = 0;
     axi_rst_n = 0;
     rx_rst_n = '0;
+    trigger_mask.register_reset(cycle + 1);
     core_reset_fell = cycle;
     axi_reset_fell = cycle;
     core_reset_fell_time = $realtime + 4.0 * period_ns;
@@ -280,6 +281,7 @@
 
   function automatic void assert_axi_reset();
     axi_rst_n = 0;
+    trigger_mask.register_reset(cycle + 1);
     axi_reset_fell = cycle;
     axi_reset_fell_time = $realtime;
   endfunction
diff -ruN eco1src/tb/mbrc_tb_tests_resets.svh eco2src/tb/mbrc_tb_tests_resets.svh
--- eco1src/tb/mbrc_tb_tests_resets.svh	2026-12-21 18:24:26.947891124 +0000
+++ eco2src/tb/mbrc_tb_tests_resets.svh	2026-12-21 18:30:28.144697676 +0000
@@ -331,7 +331,7 @@
 
     // field widths, the delay limit and byte strobes
     reg_write(CTRL_ADDRESS, 'hFFFF_FFFE);
-    reg_expect(CTRL_ADDRESS, 0, "CTRL with ENABLE clear");
+    reg_expect(CTRL_ADDRESS, 2, "CTRL with ENABLE clear and TRIG_MASK set");
     reg_write(MIRROR_ADDRESS, 'hFFFF_FFF3);
     reg_expect(MIRROR_ADDRESS, 'h3, "MIRROR field");
     reg_write(MUTE_ADDRESS, 'hFFFF_FFFF);
diff -ruN eco1src/tb/mbrc_tb_tests_trig_mask.svh eco2src/tb/mbrc_tb_tests_trig_mask.svh
--- eco1src/tb/mbrc_tb_tests_trig_mask.svh	1970-01-01 00:00:00.000000000 +0000
+++ eco2src/tb/mbrc_tb_tests_trig_mask.svh	2026-12-21 18:49:04.203843064 +0000
@@ -0,0 +1,341 @@
+// Mantova-BRC testbench: trigger mask run
+
+  // edges from the driving point that presents a CTRL write to the rise of its response
+  int ctrl_response_delay = -1;
+
+  // cases reached, for the closing checks
+  int edge_cases_passed = 0;
+  int pending_rounds = 0;
+
+  // Name a trigger sampled near a CTRL write by its edge counted from that write's edge 0,
+  // for the mismatch report of the pair that it falls on.
+  function automatic void tell_trigger(longint sampled_edge, int phase, bit passes);
+    int nearest;
+    longint write_edge;
+    string verdict;
+    string told;
+    nearest = -1;
+    for (int c = 0; c < trigger_mask.change_edge.size(); c++)
+      if (trigger_mask.change_written[c]) begin
+        longint distance;
+        distance = sampled_edge - (trigger_mask.change_edge[c] - 1);
+        if (distance >= -12 && distance <= 3)
+          nearest = c;
+      end
+    if (nearest < 0)
+      return;
+    write_edge = trigger_mask.change_edge[nearest] - 1;
+    if (passes)
+      verdict = "taken";
+    else
+      verdict = "masked";
+    told = $sformatf("the trigger sampled at edge %0d of the CTRL write of TRIG_MASK %0b to %0b (phase 0x%04h), %s",
+                     sampled_edge - write_edge, trigger_mask.at(write_edge),
+                     trigger_mask.change_value[nearest], phase[15:0], verdict);
+    trigger_story = trigger_story == "" ? told : {trigger_story, ", and ", told};
+  endfunction
+
+  // write CTRL and read it back
+  task automatic write_ctrl(logic [31:0] value, logic [3:0] strobe = 4'hF);
+    logic [1:0] response;
+    axi_write(CTRL_ADDRESS, value, response, strobe, 0, 1);
+    reg_expect(CTRL_ADDRESS, trigger_mask.ctrl_read(enabled),
+               $sformatf("CTRL after a write of 0x%0h under WSTRB %04b", value, strobe));
+  endtask
+
+  task automatic expect_triggered(int flags_before, int expected, string what);
+    if (trigger_flags_seen - flags_before != expected)
+      fail($sformatf("%s: %0d triggered pairs, expected %0d", what, trigger_flags_seen - flags_before,
+                     expected));
+    else
+      note($sformatf("%s: %0d triggered pairs", what, expected));
+  endtask
+
+  // Write CTRL with ENABLE set and the mask given while streaming, and drive trig_valid for
+  // count cycles from first_edge, counted from the edge at which s_axi_bvalid rises for the
+  // write. The write is presented at a driving point far enough ahead for the first trigger.
+  task automatic mask_write_with_triggers(bit mask, int first_edge, int count, int phase);
+    longint present;
+    longint first_trigger;
+    longint fired_edge;
+    logic [1:0] response;
+    int ahead;
+    axi_tick();
+    ahead = 1 - ctrl_response_delay - first_edge;
+    present = cycle + (ahead > 0 ? 2 * ((ahead + 1) / 2) : 0);
+    first_trigger = present + ctrl_response_delay + first_edge;
+    fork
+      begin
+        while (cycle < present)
+          axi_tick();
+        axi_write(CTRL_ADDRESS, {mask, 1'b1}, response, 4'hF, 1, 1);
+      end
+      begin
+        while (cycle + 1 < first_trigger)
+          @(negedge core_clk);
+        fired_edge = cycle + 1;
+        fire_trigger(phase, count, 1);
+      end
+    join
+    if (fired_edge - write_response_edge != first_edge)
+      fail($sformatf("the trigger meant for edge %0d of the CTRL write of TRIG_MASK %0b was sampled at edge %0d",
+                     first_edge, mask, fired_edge - write_response_edge));
+    reg_expect(CTRL_ADDRESS, {mask, 1'b1}, $sformatf("CTRL after TRIG_MASK %0b was written", mask));
+  endtask
+
+  // one trigger at an edge of the write: edge 0 and earlier see the old mask
+  task automatic mask_edge_case(bit mask, int trigger_edge_number, int phase);
+    int flags_before;
+    int expected;
+    flags_before = trigger_flags_seen;
+    expected = trigger_edge_number <= 0 ? mask : !mask;
+    mask_write_with_triggers(mask, trigger_edge_number, 1, phase);
+    wait_pairs(14);
+    expect_triggered(flags_before, expected,
+                     $sformatf("trigger at edge %0d of TRIG_MASK %0b to %0b", trigger_edge_number,
+                               !mask, mask));
+    if (trigger_flags_seen - flags_before == expected)
+      edge_cases_passed++;
+  endtask
+
+  // Read DELAY_k and COEF_DATA_i back with TRIG_MASK set, with bit 1 clear in some values
+  // and set in others. Each read must return exactly the value written, because bit 1 of the
+  // read data also carries the mask on CTRL reads.
+  task automatic reads_with_mask_set();
+    int delay_value [BANDS] = '{'h0FD, 'h0B6, 'h100, 'h04B};
+    int saved_delay [BANDS];
+    logic [31:0] coefficient_word [8];
+
+    reg_expect(CTRL_ADDRESS, 2, "CTRL before the reads with TRIG_MASK set");
+
+    // write the delays, read them and restore them
+    for (int k = 0; k < BANDS; k++) begin
+      saved_delay[k] = shadow.delay[k];
+      reg_write(DELAY_ADDRESS + 4 * k, delay_value[k]);
+    end
+    for (int k = 0; k < BANDS; k++)
+      reg_expect(DELAY_ADDRESS + 4 * k, delay_value[k],
+                 $sformatf("DELAY_%0d read with TRIG_MASK set", k));
+    for (int k = 0; k < BANDS; k++)
+      reg_write(DELAY_ADDRESS + 4 * k, saved_delay[k]);
+
+    // fill the staging words, bit 1 set in the odd ones
+    for (int i = 0; i < 8; i++) begin
+      coefficient_word[i] = {8'(8'hC0 + i), 24'h5A96F1} | (i % 2) << 1;
+      reg_write(COEF_DATA_ADDRESS + 4 * i, coefficient_word[i]);
+    end
+    for (int i = 0; i < 8; i++)
+      reg_expect(COEF_DATA_ADDRESS + 4 * i, coefficient_word[i],
+                 $sformatf("COEF_DATA_%0d read with TRIG_MASK set", i));
+    note("DELAY_0 to 3 and COEF_DATA_0 to 7 read back with TRIG_MASK set");
+  endtask
+
+  task automatic test_trig_mask();
+    logic [31:0] data;
+    logic [31:0] old_value;
+    logic [31:0] status;
+    logic [1:0] response;
+    longint present;
+    real samples_per_cycle;
+    int flags_before;
+    int same_cycle;
+
+    reset_all();
+    make_coefficients(COEFFICIENTS_NORMAL);
+    note("loading the coefficient memories");
+    load_coefficients();
+    write_band_settings('{2, 0, 1, 0}, '{'h1000, 'h5000, 'h9000, 'hD000}, '{'h35, -'h21, 'h13, 'h7},
+                        4'hA);
+
+    // the mask alone while stopped, and a write without byte 0
+    reg_expect(CTRL_ADDRESS, 0, "CTRL reset value");
+    axi_tick();
+    present = cycle;
+    axi_write(CTRL_ADDRESS, 2, response, 4'hF, 1, 1);
+    ctrl_response_delay = int'(write_response_edge - present);
+    note($sformatf("CTRL write presented at edge %0d answered at edge %0d", present + 1,
+                   write_response_edge));
+    if (ctrl_response_delay < 1 || ctrl_response_delay > 12)
+      fail($sformatf("CTRL write answered %0d edges after it was presented", ctrl_response_delay));
+    reg_expect(CTRL_ADDRESS, 2, "CTRL after a write of the mask alone while stopped");
+    write_ctrl(1, 4'b1110);
+    expect_no_output(100, "a CTRL write without byte 0 must not start the stream");
+    write_ctrl(0);
+    write_ctrl(2, 4'b1110);
+    write_ctrl('hFFFF_FFFE);
+
+    // read other registers with the mask set
+    reads_with_mask_set();
+
+    // A start with the mask set: latency, throughput, STATUS and EVENTS as without it, and
+    // no trigger taken.
+    check_latency = 1;
+    expected_marker_word = -1;
+    port_latency_cycles = -1.0;
+    expect_alignment("first enable with TRIG_MASK set");
+    write_ctrl(3);
+    wait_aligned();
+    wait_pairs(30);
+    check_latency = 0;
+    if (port_latency_cycles < 0)
+      fail("no latency measured at the start with TRIG_MASK set");
+    flags_before = trigger_flags_seen;
+    fork
+      measure_throughput(400, samples_per_cycle);
+      begin
+        wait_cycles(60);
+        fire_trigger('h4A00);
+        wait_cycles(90);
+        fire_trigger('h1300, 3);
+        wait_cycles(70);
+        fire_trigger('hC700);
+      end
+    join
+    wait_pairs(10);
+    expect_triggered(flags_before, 0, "triggers while TRIG_MASK is set");
+    if (samples_per_cycle < 1.99)
+      fail($sformatf("%0.3f samples per cycle with TRIG_MASK set, expected 2", samples_per_cycle));
+    else
+      note($sformatf("%0.3f samples per cycle with TRIG_MASK set", samples_per_cycle));
+    read_status(status);
+    check_range_status(status);
+    if (status[3:0] != 4'hF || !status[ALIGNED_BIT] || status[9:5] != 0 || status[COEF_ERR_BIT])
+      fail($sformatf("STATUS 0x%08h with TRIG_MASK set: expected LANE_READY 1111, ALIGNED and no sticky bit",
+                     status));
+    expect_events(0, "with TRIG_MASK set");
+
+    // a write without byte 0 keeps both bits while streaming
+    write_ctrl(0, 4'b1110);
+    wait_pairs(20);
+    flags_before = trigger_flags_seen;
+    fire_trigger('h2B00);
+    wait_pairs(20);
+    expect_triggered(flags_before, 0, "trigger after a CTRL write without byte 0, TRIG_MASK set");
+
+    // clearing the mask lets triggers through again
+    write_ctrl(1);
+    wait_pairs(10);
+    flags_before = trigger_flags_seen;
+    fire_trigger('h6100);
+    wait_pairs(20);
+    write_ctrl(2, 4'b1110);
+    wait_pairs(10);
+    fire_trigger('h8D00);
+    wait_pairs(20);
+    expect_triggered(flags_before, 2, "triggers with TRIG_MASK clear");
+
+    // a trigger at edges 0, 1 and 2 of the write, setting and clearing the mask
+    for (int edge_number = 0; edge_number <= 2; edge_number++) begin
+      mask_edge_case(1, edge_number, 'h0900 + 'h3100 * edge_number);
+      mask_edge_case(0, edge_number, 'h1E00 + 'h2700 * edge_number);
+    end
+
+    // a trigger pending when the mask applies is still applied
+    flags_before = trigger_flags_seen;
+    mask_write_with_triggers(1, -4, 1, 'hA500);
+    wait_pairs(14);
+    expect_triggered(flags_before, 1, "trigger at edge -4 of TRIG_MASK 0 to 1");
+    write_ctrl(1);
+    wait_pairs(10);
+
+    // A trigger at edge 0 and a masked one at edge 1. Where both reach the same pair, the
+    // masked one must not replace the first, so the stretch moves the read pattern against
+    // axi_clk until that has happened.
+    for (int round = 0; round < 4 && (round < 2 || masked_on_pending == 0); round++) begin
+      flags_before = trigger_flags_seen;
+      mask_write_with_triggers(1, 0, 2, 'h3300 + 'h1500 * round);
+      wait_pairs(14);
+      expect_triggered(flags_before, 1, "triggers at edges 0 and 1 of TRIG_MASK 0 to 1");
+      write_ctrl(1);
+      pending_rounds++;
+      lanes_stretch(5.0);
+      wait_pairs(30);
+    end
+    if (masked_on_pending == 0)
+      fail("no masked trigger fell on the pair of a pending trigger");
+
+    // a write and a read of CTRL accepted in the same cycle: the read returns the old value
+    same_cycle = 0;
+    for (int i = 0; i < 3; i++) begin
+      logic [31:0] value;
+      value = i % 2 == 0 ? 3 : 1;
+      reg_read(CTRL_ADDRESS, old_value);
+      fork
+        axi_write(CTRL_ADDRESS, value, response, 4'hF, 0, 1);
+        reg_read(CTRL_ADDRESS, data);
+      join
+      if (read_accept_edge == write_accept_edge)
+        same_cycle++;
+      if (read_accept_edge <= write_accept_edge ? data !== old_value : data !== value)
+        fail($sformatf("read of CTRL accepted at edge %0d with the write of 0x%0h at edge %0d returned 0x%08h",
+                       read_accept_edge, value, write_accept_edge, data));
+      else
+        note($sformatf("write and read of CTRL accepted at edges %0d and %0d, read 0x%08h",
+                       write_accept_edge, read_accept_edge, data));
+      reg_expect(CTRL_ADDRESS, value, "CTRL after the write and read");
+      wait_pairs(10);
+    end
+    if (same_cycle == 0)
+      fail("no write and read of CTRL were accepted in the same cycle");
+
+    // a core reset keeps the mask
+    pulse_core_reset(10.0 * period_ns);
+    reg_expect(CTRL_ADDRESS, 3, "CTRL after a core reset");
+    wait_aligned();
+    wait_pairs(30);
+    flags_before = trigger_flags_seen;
+    fire_trigger('h5C00);
+    wait_pairs(20);
+    expect_triggered(flags_before, 0, "trigger after a core reset with TRIG_MASK set");
+    write_ctrl(1);
+    fire_trigger('h7100);
+    wait_pairs(20);
+    expect_triggered(flags_before, 1, "trigger after the mask was cleared");
+
+    // axi_rst_n clears the mask, seen by a read presented at the release
+    write_ctrl(3);
+    axi_tick();
+    assert_axi_reset();
+    shadow.reset_registers();
+    enabled = 0;
+    expect_quiet(cycle + 40);
+    repeat (4)
+      axi_tick();
+    axi_rst_n = 1;
+    axi_read(CTRL_ADDRESS, data, response, 1);
+    if (response !== OKAY || data !== 0 || ready_wait_ticks > 6)
+      fail($sformatf("CTRL read at the release of axi_rst_n: response %02b, data 0x%08h after %0d axi cycles",
+                     response, data, ready_wait_ticks));
+    else
+      note($sformatf("CTRL read at the release of axi_rst_n: 0x%08h after %0d axi cycles", data,
+                     ready_wait_ticks));
+
+    // a write presented at the release of a second pulse waits for ready
+    axi_tick();
+    assert_axi_reset();
+    repeat (3)
+      axi_tick();
+    axi_rst_n = 1;
+    axi_write(CTRL_ADDRESS, 2, response, 4'hF, 1, 1);
+    if (response !== OKAY || ready_wait_ticks > 6)
+      fail($sformatf("CTRL write at the release of axi_rst_n: response %02b after %0d axi cycles",
+                     response, ready_wait_ticks));
+    reg_expect(CTRL_ADDRESS, 2, "CTRL written at the release of axi_rst_n");
+
+    // the stream starts again and takes triggers
+    enable_stream("enable after axi_rst_n");
+    wait_aligned();
+    wait_pairs(30);
+    reg_expect(CTRL_ADDRESS, 1, "CTRL after the enable");
+    flags_before = trigger_flags_seen;
+    fire_trigger('hE300);
+    wait_pairs(20);
+    expect_triggered(flags_before, 1, "trigger after axi_rst_n and the enable");
+    expect_events(0, "after the trigger mask run");
+
+    // confirm that the run reached the cases it was written for
+    note($sformatf("%0d masked triggers, %0d on the pair of a pending trigger, %0d of 6 edge cases as expected",
+                   masked_triggers, masked_on_pending, edge_cases_passed));
+    if (edge_cases_passed != 6)
+      fail($sformatf("%0d of the 6 edge cases gave the triggered pairs expected", edge_cases_passed));
+  endtask
