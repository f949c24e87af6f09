// Mantova-BRC testbench: runs

  // coefficient sets
  localparam int COEFFICIENTS_NORMAL = 0;
  localparam int COEFFICIENTS_SATURATING = 1;

  // Random coefficient words, in a class for the same reason as the stimulus.
  class coefficients;
    static function bit [255:0] random_word(int kind, int phase);
      bit [255:0] word;
      for (int i = 0; i < 8; i++)
        word[32 * i +: 32] = stimulus::next();
      for (int band_b = 0; band_b < 2; band_b++) begin
        int h [TAPS];
        int image [4];
        bit large_taps;
        bit large_image;
        large_taps = kind == COEFFICIENTS_SATURATING && phase < PHASES / 2;
        large_image = kind == COEFFICIENTS_SATURATING && phase >= PHASES / 2;

        // Keep the normal taps small enough that a full-scale input never saturates, so
        // saturation shows only where a run asks for it.
        for (int j = 0; j < TAPS; j++)
          h[j] = large_taps ? stimulus::range(-2048, 2047) : stimulus::range(-120, 120);
        if (!large_taps)
          h[2] = stimulus::range(600, 800);
        for (int j = 0; j < 4; j++)
          image[j] = large_image ? stimulus::range(-2048, 2047) : stimulus::range(-100, 100);
        word = pack_band_coefficients(word, band_b, h, image);
      end
      return word;
    endfunction
  endclass

  function automatic void make_coefficients(int kind);
    for (int pipe = 0; pipe < 2; pipe++)
      for (int phase = 0; phase < PHASES; phase++)
        shadow.coefficient[pipe][phase] = coefficients::random_word(kind, phase);
  endfunction

  // reset, load and configure, then enable and wait for the first alignment
  task automatic start_block(int delay [BANDS], int offset [BANDS], int increment [BANDS],
                             logic [3:0] mirror, int kind = COEFFICIENTS_NORMAL);
    reset_all();
    make_coefficients(kind);
    note("loading the coefficient memories");
    load_coefficients();
    write_band_settings(delay, offset, increment, mirror);
    enable_stream("first enable");
    wait_aligned();
  endtask

  task automatic expect_events(int expected, string what);
    int count;
    read_events(count);
    if (count != expected)
      fail($sformatf("%s: EVENTS reads %0d, expected %0d", what, count, expected));
    else
      note($sformatf("%s: EVENTS %0d", what, count));
  endtask

  // wait until the output register holds a sample of the given band tag
  task automatic wait_output_band(bit band);
    do
      @(negedge core_clk);
    while (!(out_valid === 1 && out_data[28] == band));
  endtask

  // sustained traffic with every feature in use
  task automatic test_workload();
    real samples_per_cycle;
    start_block('{3, 0, 7, 2}, '{'h8000, 'h2000, 'hC000, 'h4000}, '{'h41, -'h23, 'h37, -'h19},
                4'hA);
    wait_pairs(200);
    fork
      measure_throughput(4000, samples_per_cycle);
      begin
        wait_cycles(900);
        fire_trigger('h1234);
        wait_cycles(1200);
        fire_trigger('hA000);
        wait_cycles(1200);
        fire_trigger('h0400);
      end
    join
    $display("FIGURE samples_per_cycle %0.3f", samples_per_cycle);
    if (samples_per_cycle < 1.99)
      fail($sformatf("throughput %0.3f samples per cycle, below 1.99", samples_per_cycle));
    if (trigger_flags_seen != 3)
      fail($sformatf("%0d triggered pairs, expected 3", trigger_flags_seen));
    expect_streaming_status("after the workload");
    expect_events(0, "after the workload");
  endtask

  // DR-1: marker word to output at zero delay and phase 0
  task automatic test_latency();
    int worst;
    real port_worst;
    start_block('{0, 0, 0, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 0}, 4'hA);
    wait_pairs(50);
    worst = 0;
    port_worst = 0.0;
    check_latency = 1;
    for (int round = 0; round < 6; round++) begin
      disable_stream();
      wait_cycles(60);
      read_latency_cycles = -1;
      port_latency_cycles = -1.0;

      // make a different lane the last one in each round
      if (round == 1 || round == 2)
        lane_pause(round, 1);

      // bring every lane to the same skew, which leaves lane 3 last by its clock phase
      if (round == 5)
        for (int k = 0; k < 3; k++)
          lane_pause(k, lane_skew[3] - lane_skew[k]);
      wait_after_marker(2);
      expected_marker_word = (source_now() / MARKER_PERIOD + 1) * MARKER_PERIOD;
      enable_stream($sformatf("latency round %0d", round));

      // In the last rounds one lane stops right after its marker word, and the release must
      // wait for the word after the marker. In the final round that lane is the last to show
      // its marker and stops for 32 core cycles, so a release without the next word would
      // stall.
      if (round >= 3) begin
        int lane;
        lane = round == 4 ? 0 : 3;
        while (lane_last_word[lane] != expected_marker_word)
          @(negedge core_clk);
        lane_pause(lane, round == 5 ? 8 : 5);
        if (round == 5) begin
          while (lane_last_word[lane] == expected_marker_word)
            expect_no_output(1, "lane 3 waits after its marker word");
        end
      end
      wait_aligned();
      wait_pairs(60);
      if (read_latency_cycles < 0)
        fail($sformatf("round %0d: no latency from a release read", round));
      else if (read_latency_cycles > worst)
        worst = read_latency_cycles;
      if (port_latency_cycles < 0)
        fail($sformatf("round %0d: no latency from the lane writes", round));
      else if (port_latency_cycles > port_worst)
        port_worst = port_latency_cycles;
    end
    check_latency = 0;
    $display("FIGURE port_latency_cycles %0.2f", port_worst);
    $display("FIGURE latency_cycles %0d", worst);
    expect_events(0, "after the latency rounds");
  endtask

  // DR-2 and DR-3: carries, window switches, range errors and image taps in every phase
  task automatic test_phase();
    logic [31:0] status;
    int index;
    start_block('{0, 2, 1, 0}, '{'hC000, 'hE000, 'h4000, 'h1000}, '{'h15, 'h200, 0, -'h300},
                4'hA);
    wait_pairs(60);
    fire_trigger('h6000);
    wait_pairs(120);
    fire_trigger('hFFFF);
    wait_pairs(90);
    fire_trigger('h8000);
    wait_pairs(60);

    // Pause the whole source and single lanes while band 0 carries into its phase bits.
    // Pausing lanes in the order 0, 3, 1, 2 moves the lane that paces the reads to another
    // clock phase, which gives gaps of odd lengths between samples.
    for (int i = 0; i < 40; i++) begin
      if (i % 5 == 4)
        source_pause(1 + i % 3);
      else
        lane_pause(i % 5 == 0 ? 0 : i % 5 == 1 ? 3 : i % 5 == 2 ? 1 : 2, 1);
      wait_pairs(random_range(12, 24));
    end
    lane_pause(2, 1);
    wait_pairs(30);
    read_status(status);
    check_range_status(status);
    if (!status[RANGE_ERR_LOW + 3] || status[RANGE_ERR_LOW + 2])
      fail($sformatf("STATUS 0x%08h: expected RANGE_ERR of band 3 and not of band 2", status));

    // clear the range errors and look again
    clear_status();
    wait_pairs(150);
    read_status(status);
    check_range_status(status);
    if (trigger_flags_seen != 3)
      fail($sformatf("%0d triggered pairs, expected 3", trigger_flags_seen));
    expect_events(0, "after the phase run");
    check_phase_coverage();

    // OFFSET_2 while running: used from the next trigger only, so nothing is masked
    index = segment_index;
    reg_write(OFFSET_ADDRESS + 8, 'hA000);
    for (int c = 0; c < candidates.size(); c++)
      candidates[c].add_offset_change(2, index + 4, 'hA000);
    wait_pairs(40);

    // INC_1 while running, settled by a trigger
    index = segment_index;
    reg_write(INC_ADDRESS + 4, -'h180 & 'h1FFFF);
    mask_samples(index, index + 60);
    for (int c = 0; c < candidates.size(); c++)
      candidates[c].add_increment_change(1, index + 4, -'h180);
    wait_cycles(40);
    fire_trigger('h2000);
    wait_pairs(80);

    // MIRROR while running
    index = segment_index;
    reg_write(MIRROR_ADDRESS, 'h5);
    mask_samples(index, index + 32);
    for (int c = 0; c < candidates.size(); c++)
      for (int k = 0; k < BANDS; k++)
        candidates[c].add_mirror_change(k, index + 12, k % 2 == 0);
    wait_pairs(100);
    if (trigger_flags_seen != 4)
      fail($sformatf("%0d triggered pairs in all, expected 4", trigger_flags_seen));
  endtask

  // confirm from the model that the run reached the cases it was written for
  function automatic void check_phase_coverage();
    mbrc_model model;
    bit trigger_above_one;
    bit crossed_one;
    int phases_seen [BANDS];
    if (candidates.size() == 0) begin
      fail("no segment to look at");
      return;
    end
    model = candidates[0];
    trigger_above_one = 0;
    crossed_one = 0;
    for (int k = 0; k < BANDS; k++) begin
      bit [63:0] seen;
      seen = '0;
      for (int m = 0; m < model.count; m++)
        seen[(model.acc[k][m] >> 10) & 'h3F] = 1;
      phases_seen[k] = $countones(seen);
    end
    for (int m = 1; m < model.count; m++) begin
      if (model.trigger_phase.exists(m) && model.acc[0][m] >= 'h10000)
        trigger_above_one = 1;
      if (!model.trigger_phase.exists(m) && model.acc[1][m - 1] < 'h10000 &&
          model.acc[1][m] >= 'h10000)
        crossed_one = 1;
    end
    note($sformatf("phases used per band %0d %0d %0d %0d, range errors per band %0d %0d %0d %0d",
                   phases_seen[0], phases_seen[1], phases_seen[2], phases_seen[3],
                   model.range_error_index[0].size(), model.range_error_index[1].size(),
                   model.range_error_index[2].size(), model.range_error_index[3].size()));
    if (!trigger_above_one)
      fail("no trigger put band 0 above 1.0");
    if (!crossed_one)
      fail("band 1 never crossed 1.0 within a record");
    if (model.range_error_index[3].size() == 0)
      fail("band 3 never left [0, 2)");
    if (phases_seen[1] != PHASES || phases_seen[3] != PHASES)
      fail("bands 1 and 3 did not pass through every phase");
  endfunction

  // DR-4: trigger slots, back-to-back triggers, triggers in reset and while stopped
  task automatic test_trigger();
    logic [1:0] response;
    int marker;
    int flags;
    start_block('{0, 1, 0, 3}, '{'h1000, 'h3000, 'h5000, 'h7000}, '{'h101, -'h33, 'h77, 'h10},
                4'hA);
    wait_pairs(40);

    // one trigger on each cycle of the four-cycle read pattern
    for (int slot = 0; slot < 4; slot++) begin
      do begin
        @(negedge core_clk);
        #(period_ns / 4.0);
      end while (!(out_valid === 1 && out_data[28] == 0 && segment_index % 2 == 0));
      wait_cycles(slot);
      fire_trigger('h0800 + 'h2100 * slot);
      wait_pairs(40);
    end

    // Two back to back, fired where both reach the same pair: the second must win.
    wait_output_band(1);
    fire_trigger('hC000, 2, 1);
    wait_pairs(40);

    // Two back to back, fired where they fall on different pairs: each starts a record.
    wait_output_band(0);
    fire_trigger('h3000, 2, 1);
    wait_pairs(40);
    if (trigger_flags_seen != 7 || replaced_triggers != 1)
      fail($sformatf("%0d triggered pairs and %0d replaced triggers after the slot and back-to-back triggers, expected 7 and 1",
                     trigger_flags_seen, replaced_triggers));

    // A trigger sampled 5 or 6 cycles after the last lane took the word after the marker
    // comes after the release, and marks the alignment pair.
    disable_stream();
    wait_cycles(60);
    wait_after_marker(2);
    marker = (source_now() / MARKER_PERIOD + 1) * MARKER_PERIOD;
    enable_stream("trigger just after a release");
    while (!(marker_write_time[0].exists(marker + 1) && marker_write_time[1].exists(marker + 1) &&
             marker_write_time[2].exists(marker + 1) && marker_write_time[3].exists(marker + 1)))
      @(negedge core_clk);
    wait_cycles(4);
    flags = trigger_flags_seen;
    fire_trigger('h5A5A, 1, 1);
    wait_aligned();
    wait_pairs(40);
    if (trigger_flags_seen != flags + 1 || candidates.size() == 0 ||
        !candidates[0].trigger_phase.exists(2))
      fail("the trigger just after the release did not mark the alignment pair");

    // a trigger during a core reset and one in the first cycle after it: both discarded
    @(negedge core_clk);
    assert_core_reset();
    fire_trigger('h4444);
    wait_cycles(8);
    core_rst_n = 1;
    fire_trigger('h5555, 1, 1);
    wait_aligned();
    wait_pairs(80);

    // A stop and a restart at once, with a trigger pending: the stream ends at the first
    // gap, and nothing from before the stop, the trigger included, may leave after it.
    for (int round = 0; round < 3; round++) begin
      wait_pairs(20);
      wait_cycles(round);
      fire_trigger('h7777);
      end_at_gap = 1;
      reg_write(CTRL_ADDRESS, 0);
      expect_alignment("restart at once after a stop");
      axi_write(CTRL_ADDRESS, 1, response, 4'hF, 1, 1);
      wait_aligned();
    end
    wait_pairs(60);

    // a trigger while stopped: discarded
    disable_stream();
    wait_cycles(60);
    fire_trigger('h6666);
    wait_cycles(20);
    enable_stream("enable after a stop");
    wait_aligned();
    wait_pairs(60);
    if (trigger_flags_seen != 8)
      fail($sformatf("%0d triggered pairs in all, expected 8", trigger_flags_seen));
    note($sformatf("%0d triggered pairs", trigger_flags_seen));
  endtask

  // DR-7: delays 0, 1, 255 and 256, changes while running, and stale delay contents
  task automatic test_delay();
    int index;
    start_block('{0, 1, 255, 256}, '{0, 0, 0, 0}, '{0, 0, 0, 0}, 4'hA);
    wait_pairs(700);

    // delay changes while running
    index = segment_index;
    reg_write(DELAY_ADDRESS, 5);
    apply_delay_change(0, index, 5);
    wait_pairs(100);
    index = segment_index;
    reg_write(DELAY_ADDRESS + 4, 'h1FF);
    apply_delay_change(1, index, 256);
    reg_expect(DELAY_ADDRESS + 4, 256, "DELAY_1 after a write of 0x1FF");
    wait_pairs(100);
    index = segment_index;
    reg_write(DELAY_ADDRESS + 12, 1);
    apply_delay_change(3, index, 1);
    wait_pairs(350);

    // realign with band 2 at 256: samples from before the release must read as zero
    expect_alignment("lane 0 reset");
    pulse_rx_reset(0, 2);
    wait_aligned();
    wait_pairs(600);

    // long and medium delays in the bands that had short ones
    disable_stream();
    reg_write(DELAY_ADDRESS, 256);
    reg_write(DELAY_ADDRESS + 4, 100);
    reg_write(DELAY_ADDRESS + 8, 2);
    reg_write(DELAY_ADDRESS + 12, 37);
    enable_stream("delays 256, 100, 2 and 37");
    wait_aligned();
    wait_pairs(500);
    expect_streaming_status("after the delay run");
  endtask

  // the change lands within two words of the write, a window that the comparison skips
  function automatic void apply_delay_change(int band, int index, int value);
    mask_samples(index, index + 32);
    for (int c = 0; c < candidates.size(); c++)
      candidates[c].add_delay_change(band, index + 12, value);
  endfunction

  // Read STATUS back to back until OFFSET_ERR shows or lane 0 could show a third offset.
  // A read answered before lane 3 took the 13th word of its marker must not show it.
  int offset_marker;
  realtime second_offset_time;
  realtime third_offset_time;

  task automatic poll_offset_error();
    logic [31:0] status;
    logic [1:0] response;
    realtime answered;
    int polls;
    second_offset_time = 0;
    third_offset_time = 0;
    polls = 0;
    forever begin
      axi_read(STATUS_ADDRESS, status, response, 1);
      polls++;
      if (read_answers.size() == 0) begin
        fail("a STATUS read during the offset search left no answer time");
        break;
      end
      answered = (read_answers[read_answers.size() - 1] - 0.5) * period_ns;
      if (status[OFFSET_ERR_BIT]) begin
        if (second_offset_time == 0 || answered <= second_offset_time)
          fail($sformatf("OFFSET_ERR read at %0.1f ns, before lane 3 took word %0d, the 13th of its marker word, so on the first offset",
                         answered, offset_marker + 12));
        else
          note($sformatf("OFFSET_ERR read at %0.1f ns, %0.1f ns after lane 3 took word %0d, in read %0d",
                         answered, answered - second_offset_time, offset_marker + 12, polls));
        break;
      end
      if (third_offset_time > 0 && (read_accept_edge - 0.5) * period_ns > third_offset_time) begin
        fail($sformatf("OFFSET_ERR still clear in a read accepted after lane 0 took word %0d",
                       offset_marker + MARKER_PERIOD + 12));
        break;
      end
    end
  endtask

  // deskew offsets of 0, 8 and 9 lane cycles, and 16 flagged
  task automatic test_deskew();
    logic [31:0] status;
    start_block('{0, 0, 0, 0}, '{'h4000, 'h4000, 'h4000, 'h4000}, '{'h5, 'h5, 'h5, 'h5}, 4'hA);
    wait_pairs(100);

    // lane 2 eight words behind
    disable_stream();
    lane_pause(2, 8);
    wait_words(12);
    enable_stream("offset 8");
    wait_aligned();
    wait_pairs(150);

    // lane 1 nine words behind
    disable_stream();
    lane_pause(1, 9);
    wait_words(12);
    enable_stream("offset 9");
    wait_aligned();
    wait_pairs(150);
    expect_events(0, "with offsets of 8 and 9");

    // Lane 1 takes each marker 9 words after lane 0, so a flush that ends between the two
    // leaves the lanes on different markers, and the search must retry rather than fail.
    // Enabling at eight points 4 words apart puts at least two flushes there, whatever
    // time the flush takes.
    for (int round = 0; round < 8; round++) begin
      int enable_word;
      disable_stream();
      wait_words(4);
      while (source_now() % MARKER_PERIOD != 4 * round)
        @(negedge core_clk);
      enable_word = source_now();
      enable_stream($sformatf("enable %0d words after a marker", 4 * round));
      wait_aligned();
      wait_pairs(30);
      if (candidates.size() > 0)
        note($sformatf("enabled at word %0d, aligned on marker word %0d", enable_word,
                       candidate_word[0]));
    end
    read_status(status);
    if (status[OFFSET_ERR_BIT])
      fail($sformatf("STATUS 0x%08h after enables across the marker interval: OFFSET_ERR set",
                     status));
    expect_events(0, "after enables across the marker interval");

    // Lane 3 sixteen words behind, enabled 20 words after lane 0's marker, when every lane
    // has taken its last marker. Lane 0 then holds marker M and has 13 words while lane 3 still
    // searches, which is the first offset: it must only restart the search. Lane 3 then holds
    // M and has 13 words while the others search, the second offset, which must give
    // OFFSET_ERR before lane 0 could show a third. Nothing valid may leave meanwhile.
    disable_stream();
    lane_pause(3, 16);
    wait_words(20);
    while (source_now() % MARKER_PERIOD != 20)
      @(negedge core_clk);
    offset_marker = (source_now() / MARKER_PERIOD + 1) * MARKER_PERIOD;
    reg_write(CTRL_ADDRESS, 1);
    fork
      expect_no_output(400, "lane 3 is 16 words behind");
      wait_word_taken(3, offset_marker + 12, second_offset_time);
      wait_word_taken(0, offset_marker + MARKER_PERIOD + 12, third_offset_time);
      poll_offset_error();
    join

    // clear EVENTS while the offset errors repeat, at several phases of them
    for (int i = 0; i < 8; i++) begin
      reg_write(EVENTS_ADDRESS, 0);
      wait_cycles(5 + i);
    end
    read_status(status);
    if (!status[OFFSET_ERR_BIT] || status[ALIGNED_BIT])
      fail($sformatf("STATUS 0x%08h with lane 3 16 words behind: expected OFFSET_ERR, not aligned",
                     status));
    else
      note($sformatf("STATUS 0x%08h with lane 3 16 words behind", status));

    // lane 3 catches up by losing 16 words, and the search succeeds by itself
    expect_alignment("lane 3 back in step");
    lane_slip(3, 16);
    wait_aligned();
    wait_pairs(150);
    expect_streaming_status("after lane 3 came back");
  endtask

  // DR-8: saturation at both limits, in the filter and in the canceller
  task automatic test_saturation();
    start_block('{0, 1, 0, 2}, '{0, 'h2000, 'h4000, 'h6000}, '{'h400, 'h3F0, 'h410, 'h3E0},
                4'h6, COEFFICIENTS_SATURATING);
    wait_pairs(1200);
    note($sformatf("%0d saturated samples, limits seen (I max, I min, Q max, Q min) %04b",
                   saturated_samples, extremes_seen));
    if (extremes_seen != 4'hF)
      fail($sformatf("not every limit was reached: %04b", extremes_seen));
    if (saturated_samples == 0)
      fail("no sample carried the saturation flag");
  endtask
