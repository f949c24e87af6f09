--- a/design.json
+++ b/design.json
@@ -101,10 +101,10 @@
       "+test=latency",
       "+test=phase",
       "+test=trigger",
-      "+test=core_reset",
-      "+test=port_resets",
+      "+test=core_reset,coef_core_reset",
+      "+test=port_resets,coef_axi_reset",
       "+test=lane_stops",
-      "+test=delay",
+      "+test=delay,delay_change",
       "+test=deskew",
       "+test=saturation",
       "+test=registers"
--- a/tb/mbrc_tb.sv
+++ b/tb/mbrc_tb.sv
@@ -135,6 +135,7 @@
   `include "mbrc_tb_buffers.svh"
   `include "mbrc_tb_tests.svh"
   `include "mbrc_tb_tests_resets.svh"
+  `include "mbrc_tb_tests_repair.svh"
 
   // verdict
   task automatic finish_run();
@@ -175,10 +176,26 @@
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
@@ -187,6 +204,7 @@
 
   // run selection
   initial begin
+    string tests [$];
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("test=%s", test_name));
     report::test_name = test_name;
@@ -194,20 +212,28 @@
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
-      default:       fail($sformatf("unknown test %s", test_name));
-    endcase
+    split_tests(test_name, tests);
+    foreach (tests[t]) begin
+      if (tests.size() > 1)
+        note($sformatf("test %s", tests[t]));
+      case (tests[t])
+        "workload":        test_workload();
+        "latency":         test_latency();
+        "phase":           test_phase();
+        "trigger":         test_trigger();
+        "core_reset":      test_core_reset();
+        "port_resets":     test_port_resets();
+        "lane_stops":      test_lane_stops();
+        "delay":           test_delay();
+        "deskew":          test_deskew();
+        "saturation":      test_saturation();
+        "registers":       test_registers();
+        "delay_change":    test_delay_change();
+        "coef_core_reset": test_coef_core_reset();
+        "coef_axi_reset":  test_coef_axi_reset();
+        default:           fail($sformatf("unknown test %s", tests[t]));
+      endcase
+    end
     finish_run();
   end
 
--- /dev/null
+++ b/tb/mbrc_tb_tests_repair.svh
@@ -0,0 +1,672 @@
+// Mantova-BRC testbench: delay change and command reset runs
+
+  // Sweep results. The first failing point of a sweep is an error with its details, later
+  // ones are notes, and the sweep closes with one error that lists them all.
+  int sweep_failures = 0;
+  string sweep_points = "";
+
+  function automatic void sweep_failure(string point, string message);
+    if (sweep_failures == 0)
+      fail(message);
+    else
+      note({"also failed: ", message});
+    sweep_failures++;
+    sweep_points = sweep_failures == 1 ? point : {sweep_points, ", ", point};
+  endfunction
+
+  function automatic void close_sweep(string what, int points);
+    if (sweep_failures > 0)
+      fail($sformatf("%s: %0d of %0d points failed: %s", what, sweep_failures, points,
+                     sweep_points));
+    else
+      note($sformatf("%s: all %0d points passed", what, points));
+    sweep_failures = 0;
+    sweep_points = "";
+  endfunction
+
+  function automatic string command_name(bit read);
+    if (read)
+      return "READ";
+    return "WRITE";
+  endfunction
+
+  function automatic string edge_name(bit rising);
+    if (rising)
+      return "rising";
+    return "falling";
+  endfunction
+
+  function automatic bit [255:0] random_coefficient_word();
+    bit [255:0] word;
+    for (int i = 0; i < 8; i++)
+      word[32 * i +: 32] = tb_random();
+    return word;
+  endfunction
+
+  task automatic read_staging(output bit [255:0] word);
+    logic [31:0] data;
+    for (int i = 0; i < 8; i++) begin
+      reg_read(COEF_DATA_ADDRESS + 4 * i, data);
+      word[32 * i +: 32] = data;
+    end
+  endtask
+
+  task automatic fill_staging(bit [255:0] word);
+    for (int i = 0; i < 8; i++)
+      reg_write(COEF_DATA_ADDRESS + 4 * i, word[32 * i +: 32]);
+  endtask
+
+  // Read back every word that a run loaded, each named as 64 * pipe + word, and compare it
+  // with what the commands left in it
+  task automatic check_words(int loaded [$], string after);
+    bit [255:0] got;
+    foreach (loaded[i]) begin
+      int pipe;
+      int word;
+      pipe = loaded[i] / PHASES;
+      word = loaded[i] % PHASES;
+      read_coefficient(pipe, word, got);
+      if (got !== shadow.coefficient[pipe][word])
+        fail($sformatf("word %0d of pipe %0d reads 0x%064h after %s, expected 0x%064h", word, pipe,
+                       got, after, shadow.coefficient[pipe][word]));
+    end
+    note($sformatf("%0d words read back after %s", loaded.size(), after));
+  endtask
+
+  // DELAY_k writes while streaming
+
+  localparam int DELAY_TARGET [3] = '{2, 255, 256};
+  localparam int STEADY_DELAY [BANDS] = '{1, 0, 3, 2};
+
+  // Samples loaded more than this many edges after a DELAY_k write must follow the new delay:
+  // two words to take effect and the 20-cycle latency, with some margin.
+  localparam int DELAY_SETTLE_EDGES = 40;
+
+  // edges from the driving point that presents a register write to the rise of its response
+  int register_write_delay = -1;
+
+  // changes to a long delay made while it still reached back before the release
+  int reaching_release = 0;
+
+  // every valid output of a delay case, with its load edge and output sample number
+  bit recording = 0;
+  int next_sample = -1;
+  bit [63:0] recorded_word [$];
+  longint recorded_edge [$];
+  int recorded_sample [$];
+
+  always @(negedge core_clk)
+    if (recording && out_valid === 1) begin
+      if (out_data[28] == 0)
+        next_sample++;
+      recorded_word.push_back(out_data);
+      recorded_edge.push_back(cycle);
+      recorded_sample.push_back(next_sample);
+    end
+
+  task automatic start_recording();
+    recorded_word.delete();
+    recorded_edge.delete();
+    recorded_sample.delete();
+    next_sample = -1;
+    recording = 1;
+  endtask
+
+  task automatic wait_recorded(int count);
+    for (int i = 0; i < 4 * count + 400 && recorded_word.size() < count; i++)
+      @(negedge core_clk);
+    if (recorded_word.size() < count)
+      fail($sformatf("the stream delivered %0d of %0d outputs", recorded_word.size(), count));
+  endtask
+
+  // Load edge, modulo 4, of the band-A outputs that begin a delay-line word (even output
+  // samples) between two edges, or -1 if there are none or they disagree.
+  function automatic int word_phase(longint first_edge, longint last_edge);
+    int phase;
+    phase = -1;
+    foreach (recorded_word[i])
+      if (recorded_edge[i] >= first_edge && recorded_edge[i] <= last_edge &&
+          recorded_word[i][28] == 0 && recorded_sample[i] % 2 == 0) begin
+        if (phase >= 0 && phase != int'(recorded_edge[i] % 4))
+          return -1;
+        phase = int'(recorded_edge[i] % 4);
+      end
+    return phase;
+  endfunction
+
+  // Stretch one clock period of every lane by a core period, so that the word pattern can
+  // move against axi_clk. The period is changed one core period after a rising edge, away
+  // from the edges at which run_lane reads it, so the second half of that clock period and
+  // the first half of the next each grow by half a core period.
+  task automatic stretch_lane_clock(int k);
+    @(posedge rx_clk[k]);
+    #(period_ns);
+    lane_period[k] = 5.0;
+    @(posedge rx_clk[k]);
+    #(period_ns);
+    lane_period[k] = 4.0;
+  endtask
+
+  task automatic stretch_lane_clocks();
+    fork
+      stretch_lane_clock(0);
+      stretch_lane_clock(1);
+      stretch_lane_clock(2);
+      stretch_lane_clock(3);
+    join
+  endtask
+
+  // band k's output sample m at delay d is input sample m - d, scaled by 8 through the unit tap
+  function automatic bit [31:0] delayed_input(int band, int marker_word, int sample);
+    sample_t x;
+    result_t result;
+    x.i = 0;
+    x.q = 0;
+    x.marker = 0;
+    if (sample >= 0)
+      x = stimulus::sample(band, marker_word, sample);
+    result.i = 8 * x.i;
+    result.q = 8 * x.q;
+    result.band = band % 2;
+    result.marker = x.marker;
+    result.trigger = 0;
+    result.saturated = 0;
+    return pack_result(result);
+  endfunction
+
+  // Check every recorded output of every band against the input stream: the old delay up to
+  // the write's edge, either delay while the change settles, the new delay after it.
+  function automatic int check_delay_case(string name, string point, int band, int to,
+                                          int delays [BANDS], longint write_edge, int enable_word);
+    int marker_word;
+    int low;
+    int wrong;
+
+    // find the marker word from the outputs before the write
+    marker_word = -1;
+    low = (enable_word > MARKER_PERIOD ? enable_word - MARKER_PERIOD : 0);
+    low = (low + MARKER_PERIOD - 1) / MARKER_PERIOD * MARKER_PERIOD;
+    for (int word = low; word <= source_now() && marker_word < 0; word += MARKER_PERIOD) begin
+      bit fits;
+      fits = 1;
+      foreach (recorded_word[i])
+        if (recorded_edge[i] <= write_edge)
+          for (int half = 0; half < 2; half++) begin
+            int k;
+            k = 2 * half + recorded_word[i][28];
+            if (recorded_word[i][32 * half +: 32] !==
+                delayed_input(k, word, recorded_sample[i] - delays[k]))
+              fits = 0;
+          end
+      if (fits)
+        marker_word = word;
+    end
+    if (recorded_word.size() == 0 || recorded_sample[0] != 0 || recorded_word[0][28] != 0) begin
+      fail($sformatf("%s: the stream did not start with band A's alignment sample", name));
+      return 1;
+    end
+    if (marker_word < 0) begin
+      fail($sformatf("%s: no marker word explains the outputs before the write", name));
+      return 1;
+    end
+
+    // compare each sample with the input at the old and the new delay
+    wrong = 0;
+    foreach (recorded_word[i])
+      for (int half = 0; half < 2; half++) begin
+        int k;
+        int sample;
+        int new_delay;
+        longint since;
+        bit [31:0] got;
+        bit [31:0] old_input;
+        bit [31:0] new_input;
+        bit fits;
+        k = 2 * half + recorded_word[i][28];
+        sample = recorded_sample[i];
+        new_delay = k == band ? to : delays[k];
+        since = recorded_edge[i] - write_edge;
+        got = recorded_word[i][32 * half +: 32];
+        old_input = delayed_input(k, marker_word, sample - delays[k]);
+        new_input = delayed_input(k, marker_word, sample - new_delay);
+        if (since <= 0)
+          fits = got === old_input;
+        else if (since > DELAY_SETTLE_EDGES)
+          fits = got === new_input;
+        else
+          fits = got === old_input || got === new_input;
+        if (!fits) begin
+          wrong++;
+          if (wrong > 1)
+            continue;
+          if (since > 0 && since <= DELAY_SETTLE_EDGES)
+            sweep_failure(point, $sformatf("%s: band %0d output sample %0d, loaded %0d edges after the write, is no input sample at either delay: got {%s}, input sample %0d at the old delay is {%s} and input sample %0d at the new {%s}",
+                                          name, k, sample, since, describe_result(got),
+                                          sample - delays[k], describe_result(old_input),
+                                          sample - new_delay, describe_result(new_input)));
+          else if (since <= 0)
+            sweep_failure(point, $sformatf("%s: band %0d output sample %0d, loaded %0d edges before the write: got {%s}, expected input sample %0d {%s}",
+                                          name, k, sample, -since, describe_result(got),
+                                          sample - delays[k], describe_result(old_input)));
+          else
+            sweep_failure(point, $sformatf("%s: band %0d output sample %0d, loaded %0d edges after the write: got {%s}, expected input sample %0d {%s}",
+                                          name, k, sample, since, describe_result(got),
+                                          sample - new_delay, describe_result(new_input)));
+        end
+      end
+    note($sformatf("%s: %0d outputs from marker word %0d, %0d samples at neither delay",
+                   name, recorded_word.size(), marker_word, wrong));
+    return wrong;
+  endfunction
+
+  // One case: start with the band at the old delay, move the word pattern until the write
+  // can land at the slot offset, stream a number of words, write the new delay and check.
+  // The slot offset counts the edges from the load of a band-A output that begins a
+  // delay-line word to the write's response, modulo 4, so the four offsets put the write in
+  // each of the four cycles of the delay line's slot.
+  task automatic delay_case(int band, int from, int target, int offset, int words);
+    int delays [BANDS];
+    int to;
+    int phase;
+    int stretches;
+    int enable_word;
+    longint present;
+    longint landing;
+    logic [1:0] response;
+    string name;
+    to = DELAY_TARGET[target];
+    name = $sformatf("DELAY_%0d %0d to %0d at slot offset %0d", band, from, to, offset);
+
+    // stop, set the delays and start again
+    if (enabled) begin
+      disable_stream();
+      wait_cycles(40);
+    end
+    for (int k = 0; k < BANDS; k++) begin
+      delays[k] = k == band ? from : STEADY_DELAY[k];
+      if (shadow.delay[k] != delays[k])
+        reg_write(DELAY_ADDRESS + 4 * k, delays[k]);
+    end
+    start_recording();
+    enable_word = source_now();
+    enable_stream(name);
+    wait_aligned();
+    wait_recorded(40);
+
+    // move the word pattern until the wanted offset falls on an axi_clk edge
+    phase = word_phase(cycle - 16, cycle);
+    stretches = 0;
+    while ((phase < 0 || (phase + offset + register_write_delay) % 2 != 0) && stretches < 12) begin
+      stretch_lane_clocks();
+      wait_recorded(recorded_word.size() + 40);
+      phase = word_phase(cycle - 16, cycle);
+      stretches++;
+    end
+    if (phase < 0 || (phase + offset + register_write_delay) % 2 != 0) begin
+      fail($sformatf("%s: the word pattern stayed at edge %0d modulo 4 through %0d lane clock stretches",
+                     name, phase, stretches));
+      return;
+    end
+    if (stretches > 0)
+      note($sformatf("word pattern at edge %0d modulo 4 after %0d lane clock stretches", phase,
+                     stretches));
+    wait_recorded(4 * words);
+
+    // write the new delay at the edge that gives the offset
+    axi_tick();
+    landing = cycle + register_write_delay + 4;
+    while ((landing - phase - offset) % 4 != 0)
+      landing += 2;
+    present = landing - register_write_delay;
+    while (cycle < present)
+      axi_tick();
+    axi_write(DELAY_ADDRESS + 4 * band, to, response, 4'hF, 1, 1);
+    apply_delay_change(band, segment_index, to);
+    words = recorded_word.size() / 4;
+    name = $sformatf("DELAY_%0d %0d to %0d written at slot offset %0d, %0d words after the release",
+                     band, from, to, offset, words);
+    if (to > 2 && 2 * words < to)
+      reaching_release++;
+    if (write_response_edge != landing)
+      fail($sformatf("%s: the write was answered at edge %0d, planned for %0d", name,
+                     write_response_edge, landing));
+    wait_recorded(recorded_word.size() + 4 * DELAY_SETTLE_EDGES);
+    recording = 0;
+    if (word_phase(write_response_edge - 24, write_response_edge + 4 * DELAY_SETTLE_EDGES) != phase)
+      fail($sformatf("%s: the word pattern moved away from edge %0d modulo 4 around the write",
+                     name, phase));
+    void'(check_delay_case(name, $sformatf("%0d to %0d at offset %0d", from, to, offset), band, to,
+                           delays, write_response_edge, enable_word));
+  endtask
+
+  // DELAY_k from 0 and from 1 to 2, 255 and 256, the write's response landing at each of the
+  // four edges of a delay-line word. The band under test rotates, and every band is checked
+  // against the input stream. Early cases change the delay while the long delays still read
+  // samples from before the release.
+  task automatic test_delay_change();
+    bit [255:0] unit_word;
+    int unit_taps [TAPS] = '{0, 0, 1024, 0, 0, 0};
+    int no_image [4] = '{0, 0, 0, 0};
+    longint present;
+    logic [1:0] response;
+    int cases;
+    reset_all();
+
+    // unit tap h[2] in phase 0, the only phase that OFFSET 0 and INC 0 use
+    unit_word = '0;
+    unit_word = pack_band_coefficients(unit_word, 0, unit_taps, no_image);
+    unit_word = pack_band_coefficients(unit_word, 1, unit_taps, no_image);
+    write_coefficient(0, 0, unit_word);
+    write_coefficient(1, 0, unit_word);
+    write_band_settings(STEADY_DELAY, '{0, 0, 0, 0}, '{0, 0, 0, 0}, 4'h0);
+
+    // time a register write from its driving point to its response
+    axi_tick();
+    present = cycle;
+    axi_write(OFFSET_ADDRESS, 0, response, 4'hF, 1, 1);
+    register_write_delay = int'(write_response_edge - present);
+    note($sformatf("a register write presented at a driving point is answered %0d edges later",
+                   register_write_delay));
+    if (register_write_delay % 2 != 1) begin
+      fail($sformatf("a register write answered %0d edges after it was presented, off the axi_clk edges",
+                     register_write_delay));
+      return;
+    end
+
+    // the sweep
+    cases = 0;
+    for (int from = 0; from < 2; from++)
+      for (int target = 0; target < 3; target++)
+        for (int offset = 0; offset < 4; offset++) begin
+          delay_case((offset + target + 2 * from) % BANDS, from, target, offset,
+                     (offset + from) % 2 == 0 ? 24 : 132);
+          cases++;
+        end
+    disable_stream();
+    wait_cycles(40);
+    close_sweep("DELAY_k changes from 0 and 1 to 2, 255 and 256 at every slot offset", cases);
+    if (reaching_release == 0)
+      fail("no change to 255 or 256 was made while the new delay still reached back before the release");
+    else
+      note($sformatf("%0d changes to 255 or 256 made while the new delay still reached back before the release",
+                     reaching_release));
+  endtask
+
+  // Coefficient commands around a core reset
+
+  localparam int COMMAND_WORDS = 8;
+
+  // A command presented at a driving point, with core_rst_n falling or rising a given number
+  // of core periods after the edge that accepts the command.
+  task automatic command_with_core_reset(logic [31:0] command, bit rising, real offset,
+                                         output logic [1:0] response);
+    longint present;
+    longint accepted;
+    realtime reset_time;
+    axi_tick();
+    present = cycle + 8;
+    accepted = present + 1;
+    reset_time = (accepted - 0.5 + offset) * period_ns;
+    fork
+      begin
+        #(reset_time - $realtime);
+        if (rising)
+          core_rst_n = 1;
+        else
+          assert_core_reset();
+      end
+      begin
+        while (cycle < present)
+          axi_tick();
+        axi_write(COEF_CMD_ADDRESS, command, response, 4'hF, 1);
+      end
+    join
+    if (write_accept_edge != accepted)
+      fail($sformatf("command 0x%08h accepted at edge %0d, planned for %0d", command,
+                     write_accept_edge, accepted));
+  endtask
+
+  // One case: a READ after a READ of another word, so that the RAM output holds something
+  // else, or a WRITE of a new word, checked by a READ once the reset is over.
+  task automatic command_case(bit read, bit rising, real offset, int pipe, int word);
+    bit [255:0] old_word;
+    bit [255:0] decoy_word;
+    bit [255:0] expected;
+    bit [255:0] got;
+    logic [1:0] response;
+    int decoy;
+    string name;
+    string point;
+    string hint;
+    point = $sformatf("%0.2f", offset * period_ns);
+    name = $sformatf("%s of word %0d of pipe %0d with core_rst_n %s %s ns after its acceptance",
+                     command_name(read), word, pipe, edge_name(rising), point);
+    old_word = shadow.coefficient[pipe][word];
+    decoy = word % COMMAND_WORDS + 1;
+    decoy_word = shadow.coefficient[pipe][decoy];
+
+    // leave the other word at the RAM output, or stage a new word
+    if (read) begin
+      reg_write(COEF_CMD_ADDRESS, (2 << 16) | (pipe << 8) | decoy);
+      expected = old_word;
+    end else begin
+      expected = random_coefficient_word();
+      fill_staging(expected);
+    end
+
+    // the command, with the reset edge at the offset
+    if (rising) begin
+      assert_core_reset();
+      wait_cycles(16);
+    end
+    command_with_core_reset(((read ? 2 : 1) << 16) | (pipe << 8) | word, rising, offset, response);
+    wait_cycles(12);
+    core_rst_n = 1;
+    wait_cycles(8);
+
+    // the staging registers after a READ, the word after a WRITE
+    if (!read)
+      reg_write(COEF_CMD_ADDRESS, (2 << 16) | (pipe << 8) | word);
+    read_staging(got);
+    if (!read)
+      shadow.coefficient[pipe][word] = got;
+    hint = "";
+    if (read && got === decoy_word)
+      hint = $sformatf(" (word %0d, read before it)", decoy);
+    else if (!read && got === old_word)
+      hint = " (its old contents)";
+    if (response !== OKAY)
+      sweep_failure(point, $sformatf("%s: answered %02b, expected OKAY", name, response));
+    else if (got !== expected && read)
+      sweep_failure(point, $sformatf("%s: answered OKAY, but COEF_DATA holds 0x%064h%s, expected 0x%064h",
+                                     name, got, hint, expected));
+    else if (got !== expected)
+      sweep_failure(point, $sformatf("%s: answered OKAY, but the word then reads 0x%064h%s, expected 0x%064h",
+                                     name, got, hint, expected));
+  endtask
+
+  // WRITE and READ commands wholly inside a core reset, and ones that a core reset starts or
+  // ends during, the reset edge swept over the command's cycles in steps of one core period
+  task automatic test_coef_core_reset();
+    bit [255:0] got;
+    logic [1:0] response;
+    bit [255:0] new_word;
+    string hint;
+    int points;
+    int loaded [$];
+    reset_all();
+
+    // load words 1 to 8 of both pipes, and words 0 and 63, which no command names
+    for (int pipe = 0; pipe < 2; pipe++)
+      for (int word = 0; word < PHASES; word++)
+        if (word <= COMMAND_WORDS || word == PHASES - 1) begin
+          write_coefficient(pipe, word, random_coefficient_word());
+          loaded.push_back(PHASES * pipe + word);
+        end
+
+    // A READ of word 6 and a WRITE of word 5 wholly inside a core reset, with word 5 at the
+    // RAM output before it
+    note("READ and WRITE commands wholly inside a core reset");
+    reg_write(COEF_CMD_ADDRESS, (2 << 16) | 5);
+    assert_core_reset();
+    wait_cycles(20);
+    axi_write(COEF_CMD_ADDRESS, (2 << 16) | 6, response);
+    read_staging(got);
+    hint = "";
+    if (got === shadow.coefficient[0][5])
+      hint = " (word 5, read before it)";
+    if (response !== OKAY || got !== shadow.coefficient[0][6])
+      fail($sformatf("READ of word 6 of pipe 0 wholly inside a core reset: answered %02b, COEF_DATA holds 0x%064h%s, expected OKAY and 0x%064h",
+                     response, got, hint, shadow.coefficient[0][6]));
+    new_word = random_coefficient_word();
+    fill_staging(new_word);
+    axi_write(COEF_CMD_ADDRESS, (1 << 16) | 5, response);
+    if (response !== OKAY)
+      fail($sformatf("WRITE of word 5 of pipe 0 wholly inside a core reset: answered %02b, expected OKAY",
+                     response));
+    wait_cycles(40);
+    core_rst_n = 1;
+    wait_cycles(40);
+    read_coefficient(0, 5, got);
+    hint = "";
+    if (got === shadow.coefficient[0][5])
+      hint = " (its old contents)";
+    if (got !== new_word)
+      fail($sformatf("WRITE of word 5 of pipe 0 wholly inside a core reset: answered OKAY, but the word then reads 0x%064h%s, expected 0x%064h",
+                     got, hint, new_word));
+    shadow.coefficient[0][5] = got;
+
+    // the reset edge across the command
+    for (int kind = 0; kind < 4; kind++) begin
+      bit read;
+      bit rising;
+      read = kind % 2;
+      rising = kind / 2;
+      points = 0;
+      for (int step = 0; step <= 16; step++) begin
+        command_case(read, rising, step - 3.75, step % 2, 1 + (step + kind) % COMMAND_WORDS);
+        points++;
+      end
+      close_sweep($sformatf("%s commands with core_rst_n %s from %0.2f to %0.2f ns after the acceptance",
+                            command_name(read), edge_name(rising), -3.75 * period_ns,
+                            12.25 * period_ns), points);
+    end
+
+    // every word as the commands left it
+    check_words(loaded, "the core reset runs");
+  endtask
+
+  // A coefficient WRITE across a register reset
+
+  // Present a command with AW and W together at a driving point and pull axi_rst_n low a
+  // given number of core periods after the edge that accepts it, for 12 core periods. The
+  // command is driven here, because the transaction may be lost without a response.
+  task automatic command_with_axi_reset(logic [31:0] command, real offset, output bit answered,
+                                        output logic [1:0] response);
+    longint accepted;
+    answered = 0;
+    response = 2'bxx;
+    axi_tick();
+    s_axi_awaddr = COEF_CMD_ADDRESS;
+    s_axi_wdata = command;
+    s_axi_wstrb = 4'hF;
+    s_axi_awvalid = 1;
+    s_axi_wvalid = 1;
+    s_axi_bready = 1;
+    accepted = cycle + 1;
+    fork
+      begin
+        #((accepted - 0.5 + offset) * period_ns - $realtime);
+        assert_axi_reset();
+        #(12.0 * period_ns);
+        axi_rst_n = 1;
+      end
+      begin
+        axi_settle();
+        if (s_axi_awready !== 1 || s_axi_wready !== 1)
+          fail($sformatf("command 0x%08h not accepted at edge %0d", command, accepted));
+        axi_tick();
+        s_axi_awvalid = 0;
+        s_axi_wvalid = 0;
+        for (int tick = 0; tick < 16; tick++) begin
+          axi_settle();
+          if (s_axi_bvalid === 1 && !answered) begin
+            answered = 1;
+            response = s_axi_bresp;
+          end
+          axi_tick();
+        end
+      end
+    join
+    s_axi_bready = 0;
+  endtask
+
+  // axi_rst_n after a WRITE's handshake, swept in quarter core periods to past its response:
+  // the word must keep its old contents or take the new ones
+  task automatic test_coef_axi_reset();
+    bit [255:0] old_word;
+    bit [255:0] new_word;
+    bit [255:0] got;
+    logic [1:0] response;
+    bit answered;
+    int kept;
+    int written;
+    int points;
+    int loaded [$];
+    reset_all();
+
+    // words that no command of the sweep names
+    for (int pipe = 0; pipe < 2; pipe++) begin
+      write_coefficient(pipe, 0, random_coefficient_word());
+      write_coefficient(pipe, PHASES - 1, random_coefficient_word());
+      loaded.push_back(PHASES * pipe);
+      loaded.push_back(PHASES * pipe + PHASES - 1);
+    end
+
+    kept = 0;
+    written = 0;
+    points = 0;
+    for (int step = 0; step <= 40; step++) begin
+      real offset;
+      int pipe;
+      int word;
+      string name;
+      offset = 0.1 + 0.25 * step;
+      pipe = step % 2;
+      word = 1 + step;
+      name = $sformatf("WRITE of word %0d of pipe %0d with axi_rst_n falling %0.2f ns after its acceptance",
+                       word, pipe, offset * period_ns);
+
+      // old contents, then the new word staged
+      old_word = random_coefficient_word();
+      new_word = random_coefficient_word();
+      write_coefficient(pipe, word, old_word);
+      loaded.push_back(PHASES * pipe + word);
+      fill_staging(new_word);
+
+      // the command across the reset, then the configuration at its reset values
+      command_with_axi_reset((1 << 16) | (pipe << 8) | word, offset, answered, response);
+      shadow.reset_registers();
+      enabled = 0;
+      read_coefficient(pipe, word, got);
+      shadow.coefficient[pipe][word] = got;
+      points++;
+      if (answered && response !== OKAY)
+        sweep_failure($sformatf("%0.2f", offset * period_ns),
+                      $sformatf("%s: answered %02b, expected OKAY or no response", name, response));
+      else if (got === old_word)
+        kept++;
+      else if (got === new_word)
+        written++;
+      else
+        sweep_failure($sformatf("%0.2f", offset * period_ns),
+                      $sformatf("%s: the word reads 0x%064h, neither its old contents 0x%064h nor the new 0x%064h",
+                                name, got, old_word, new_word));
+    end
+    note($sformatf("%0d words kept their old contents and %0d took the new", kept, written));
+    close_sweep($sformatf("WRITE commands with axi_rst_n falling from %0.2f to %0.2f ns after the acceptance",
+                          0.1 * period_ns, 10.1 * period_ns), points);
+
+    // every word as the commands left it
+    check_words(loaded, "the register reset runs");
+  endtask
