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
    real worst;
    start_block('{0, 0, 0, 0}, '{0, 0, 0, 0}, '{0, 0, 0, 0}, 4'hA);
    wait_pairs(50);
    worst = 0.0;
    check_latency = 1;
    for (int round = 0; round < 3; round++) begin
      disable_stream();
      wait_cycles(60);

      // make a different lane the last one in each round
      if (round > 0)
        lane_pause(round, 1);
      wait_after_marker(2);
      expected_marker_word = (source_now() / MARKER_PERIOD + 1) * MARKER_PERIOD;
      enable_stream($sformatf("latency round %0d", round));
      wait_aligned();
      wait_pairs(60);
      if (latency_cycles < 0)
        fail("no latency measured");
      else if (latency_cycles > worst)
        worst = latency_cycles;
      latency_cycles = -1.0;
    end
    check_latency = 0;
    $display("FIGURE latency_cycles %0.2f", worst);
  endtask

  // DR-2 and DR-3: carries, window switches, range errors and image taps in every phase
  task automatic test_phase();
    logic [31:0] status;
    int index;
    start_block('{0, 2, 1, 0}, '{'hC000, 'hE000, 'h4000, 'h1000}, '{'h11, 'h200, 0, -'h300},
                4'hA);
    wait_pairs(60);
    fire_trigger('h6000);
    wait_pairs(120);
    fire_trigger('hFFFF);
    wait_pairs(90);
    fire_trigger('h8000);
    wait_pairs(200);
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
    if (trigger_flags_seen != 5 || replaced_triggers != 1)
      fail($sformatf("%0d triggered pairs and %0d replaced triggers after the slot and back-to-back triggers, expected 5 and 1",
                     trigger_flags_seen, replaced_triggers));

    // a trigger during a core reset and one in the first cycle after it: both discarded
    @(negedge core_clk);
    assert_core_reset();
    fire_trigger('h4444);
    wait_cycles(8);
    core_rst_n = 1;
    fire_trigger('h5555, 1, 1);
    wait_aligned();
    wait_pairs(80);

    // a trigger while stopped: discarded
    disable_stream();
    wait_cycles(60);
    fire_trigger('h6666);
    wait_cycles(20);
    enable_stream("enable after a stop");
    wait_aligned();
    wait_pairs(60);
    if (trigger_flags_seen != 5)
      fail($sformatf("%0d triggered pairs in all, expected 5", trigger_flags_seen));
    note($sformatf("%0d triggered pairs", trigger_flags_seen));
  endtask

  // DR-5: core resets in mid-traffic, and one with a lane clock stopped
  task automatic test_core_reset();
    real widths [3] = '{1.0, 3.0, 10.0};
    int targets [3] = '{52, 55, 58};
    logic [1:0] response;
    logic [31:0] status;
    int flush_word;
    start_block('{0, 1, 2, 0}, '{'h2000, 'h0000, 'h9000, 'h1000}, '{'h13, 'h0, -'h7, 'h5},
                4'hA);
    wait_pairs(40);

    // set sticky bits first: a stall and a refused coefficient command
    expect_alignment("stall");
    lane_mute(1, 10);
    flush_word = source_now() + 5;
    wait_aligned();
    axi_write(COEF_CMD_ADDRESS, (1 << 16) | 3, response);
    if (response !== SLVERR)
      fail($sformatf("coefficient command while running answered %02b, expected SLVERR",
                     response));
    expect_status_bits((1 << STALL_BIT) | (1 << COEF_ERR_BIT), "before the core resets");

    // Pulse core_rst_n when about 52 to 60 words have entered the buffers since their last
    // flush, which puts the write pointer in the upper half of its range.
    for (int i = 0; i < 3; i++) begin
      while ((source_now() - flush_word) % 64 != targets[i])
        @(negedge core_clk);
      note($sformatf("core reset of %0.1f ns, %0d words after the last flush", widths[i],
                     source_now() - flush_word));
      pulse_core_reset(widths[i] * period_ns);
      flush_word = source_now();

      // an access and a trigger in the first cycle after the reset
      fork
        fire_trigger('h3C3C, 1, 1);
        axi_read(STATUS_ADDRESS, status, response, 1);
      join
      if (response !== OKAY)
        fail("STATUS read right after the core reset did not answer OKAY");
      if (status[13:5] != 0 || !status[COEF_ERR_BIT] || status[ALIGNED_BIT]) begin
        longint released;
        released = cycle;
        fail($sformatf("STATUS 0x%08h right after the core reset: expected sticky bits but COEF_ERR clear, not aligned",
                       status));
        for (int tries = 0; tries < 20 && (status[13:5] != 0 || status[ALIGNED_BIT]); tries++)
          read_status(status);
        note($sformatf("STATUS 0x%08h %0d cycles later", status, cycle - released));
      end
      expect_events(0, "after the core reset");
      wait_aligned();
      wait_pairs(60);
      expect_streaming_status("after the core reset");
    end

    // a core reset while lane 2's clock is stopped: the lane stays not ready
    expect_alignment("lane 2 clock stop");
    stop_rx_clock(2);
    wait_cycles(40);
    pulse_core_reset(10.0 * period_ns);
    realigns_allowed = 1;
    expect_no_output(300, "lane 2's clock is stopped");
    read_status(status);
    if (status[3:0] != 4'b1011 || status[ALIGNED_BIT])
      fail($sformatf("STATUS 0x%08h with lane 2 stopped: expected LANE_READY 1011, not aligned",
                     status));
    else
      note($sformatf("STATUS 0x%08h with lane 2 stopped", status));
    restart_rx_clock(2);
    wait_aligned();
    wait_pairs(100);
    expect_streaming_status("after lane 2 restarted");
  endtask

  // resets of one lane and of the register domain alone, in mid-traffic
  task automatic test_port_resets();
    logic [1:0] response;
    logic [31:0] data;
    start_block('{4, 0, 2, 9}, '{'h1111, 'h2222, 'h3333, 'h4444}, '{'h21, 'h17, -'h5, 'h9},
                4'h5);
    wait_pairs(80);

    // lane 1 reset alone
    expect_alignment("lane 1 reset");
    pulse_rx_reset(1, 3);
    wait_aligned();
    wait_pairs(100);
    expect_status_bits(1 << LANE_FLUSH_BIT, "after the lane 1 reset");
    expect_events(1, "after the lane 1 reset");

    // register reset alone, with a write presented in the first cycle after it
    axi_tick();
    assert_axi_reset();
    shadow.reset_registers();
    enabled = 0;
    expect_quiet(cycle + 40);
    repeat (4)
      axi_tick();
    axi_rst_n = 1;
    axi_write(DELAY_ADDRESS + 4, 7, response, 4'hF, 1);
    shadow_write(DELAY_ADDRESS + 4, 7);
    if (response !== OKAY || ready_wait_ticks > 6)
      fail($sformatf("write after axi_rst_n: response %02b after %0d cycles", response,
                     ready_wait_ticks));
    else
      note($sformatf("write presented at the reset release accepted after %0d axi cycles",
                     ready_wait_ticks));

    // and a read in the first cycle after a second pulse
    axi_tick();
    assert_axi_reset();
    shadow.reset_registers();
    repeat (3)
      axi_tick();
    axi_rst_n = 1;
    axi_read(MIRROR_ADDRESS, data, response, 1);
    if (response !== OKAY || data !== 32'hA || ready_wait_ticks > 6)
      fail($sformatf("read after axi_rst_n: response %02b, data 0x%08h after %0d cycles",
                     response, data, ready_wait_ticks));

    // configuration back to reset values, core status and coefficients kept
    reg_expect(CTRL_ADDRESS, 0, "CTRL after axi_rst_n");
    reg_expect(DELAY_ADDRESS, 0, "DELAY_0 after axi_rst_n");
    reg_expect(DELAY_ADDRESS + 12, 0, "DELAY_3 after axi_rst_n");
    reg_expect(OFFSET_ADDRESS + 8, 0, "OFFSET_2 after axi_rst_n");
    reg_expect(INC_ADDRESS, 0, "INC_0 after axi_rst_n");
    reg_expect(COEF_DATA_ADDRESS + 28, 0, "COEF_DATA_7 after axi_rst_n");
    expect_status_bits(1 << LANE_FLUSH_BIT, "after axi_rst_n");
    expect_events(1, "after axi_rst_n");
    for (int i = 0; i < 3; i++) begin
      bit [255:0] word;
      int pipe;
      int phase;
      pipe = i % 2;
      phase = random_range(0, PHASES - 1);
      read_coefficient(pipe, phase, word);
      if (word !== shadow.coefficient[pipe][phase])
        fail($sformatf("coefficient word %0d of pipe %0d changed across axi_rst_n", phase, pipe));
    end
    expect_no_output(600, "stopped by axi_rst_n");

    // software starts the stream again
    enable_stream("enable after axi_rst_n");
    wait_aligned();
    wait_pairs(200);
    expect_streaming_status("after the restart");
  endtask

  // DR-6: lane pause, lane stops of 40 and 200 ns, and a one-word slip
  task automatic test_lane_stops();
    int events;
    start_block('{1, 0, 0, 2}, '{'h0100, 'h8000, 'hF000, 'h0000}, '{'h9, 'h3, 'h11, 'h27},
                4'hA);
    wait_pairs(80);

    // one idle word on lane 0: the stream pauses, no event
    lane_pause(0, 1);
    wait_pairs(150);
    expect_events(0, "after a one-word pause on lane 0");

    // lane 1 stops for 40 ns and loses its words
    expect_alignment("lane 1 stop of 40 ns");
    lane_mute(1, 10);
    wait_aligned();
    wait_pairs(100);
    expect_status_bits(1 << STALL_BIT, "after the 40 ns stop");
    expect_events(1, "after the 40 ns stop");

    // lane 3's clock stops for 200 ns
    expect_alignment("lane 3 clock stop of 200 ns");
    stop_rx_clock(3);
    wait_cycles(200);
    restart_rx_clock(3);
    wait_aligned();
    wait_pairs(100);
    read_events(events);
    if (events < 2)
      fail($sformatf("EVENTS %0d after the 200 ns stop, expected at least 2", events));

    // Lane 2 loses the word before a marker, so the first misaligned read holds the
    // marker on lane 2 alone.
    while (lane_last_word[2] % MARKER_PERIOD != MARKER_PERIOD - 2)
      @(negedge core_clk);
    expect_alignment("lane 2 slip");
    lane_slip(2, 1);
    wait_aligned();
    wait_pairs(100);
    expect_status_bits(1 << MISMATCH_BIT, "after the slip");
    expect_events(events + 1, "after the slip");
    expect_streaming_status("after the slip");

    // lane 3 writes faster than the core reads until its buffer overflows
    expect_alignment("lane 3 overflow");
    lane_burst(3, 3.0, 40);
    wait_aligned();
    wait_pairs(100);
    expect_status_bits(1 << OVERFLOW_BIT, "after the overflow");
    read_events(events);
    note($sformatf("EVENTS %0d after the overflow", events));
    expect_streaming_status("after the overflow");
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
    expect_streaming_status("after the delay run");
  endtask

  // the change lands within two words of the write, a window that the comparison skips
  function automatic void apply_delay_change(int band, int index, int value);
    mask_samples(index, index + 32);
    for (int c = 0; c < candidates.size(); c++)
      candidates[c].add_delay_change(band, index + 12, value);
  endfunction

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

    // lane 3 sixteen words behind: an offset error, and nothing valid
    disable_stream();
    lane_pause(3, 16);
    wait_words(20);
    reg_write(CTRL_ADDRESS, 1);
    expect_no_output(400, "lane 3 is 16 words behind");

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

  // register behaviour
  task automatic test_registers();
    logic [1:0] response;
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] old_value;
    bit [255:0] word;
    reset_all();

    // identification and reset values
    reg_expect(ID_ADDRESS, ID_VALUE, "ID");
    reg_expect(ID_ADDRESS + 3, ID_VALUE, "ID at a byte address");
    reg_expect(CTRL_ADDRESS, 0, "CTRL reset value");
    reg_expect(STATUS_ADDRESS, 0, "STATUS reset value", 32'hFFFF_FFF0);
    reg_expect(EVENTS_ADDRESS, 0, "EVENTS reset value");
    reg_expect(MIRROR_ADDRESS, 'hA, "MIRROR reset value");
    for (int k = 0; k < BANDS; k++) begin
      reg_expect(DELAY_ADDRESS + 4 * k, 0, "DELAY reset value");
      reg_expect(OFFSET_ADDRESS + 4 * k, 0, "OFFSET reset value");
      reg_expect(INC_ADDRESS + 4 * k, 0, "INC reset value");
    end
    reg_expect(COEF_CMD_ADDRESS, 0, "COEF_CMD reset value");
    for (int i = 0; i < 8; i++)
      reg_expect(COEF_DATA_ADDRESS + 4 * i, 0, "COEF_DATA reset value");

    // field widths, the delay limit and byte strobes
    reg_write(CTRL_ADDRESS, 'hFFFF_FFFE);
    reg_expect(CTRL_ADDRESS, 0, "CTRL with ENABLE clear");
    reg_write(MIRROR_ADDRESS, 'hFFFF_FFF3);
    reg_expect(MIRROR_ADDRESS, 'h3, "MIRROR field");
    reg_write(DELAY_ADDRESS, 'hFFFF_FFFF);
    reg_expect(DELAY_ADDRESS, 256, "DELAY_0 after a write of all ones");
    reg_write(DELAY_ADDRESS + 4, 257);
    reg_expect(DELAY_ADDRESS + 4, 256, "DELAY_1 after a write of 257");
    reg_write(DELAY_ADDRESS + 8, 255);
    reg_expect(DELAY_ADDRESS + 8, 255, "DELAY_2 after a write of 255");
    reg_write(OFFSET_ADDRESS, 'hFFFF_FFFF);
    reg_expect(OFFSET_ADDRESS, 'hFFFF, "OFFSET_0 field");
    reg_write(INC_ADDRESS + 8, 'hFFFF_FFFF);
    reg_expect(INC_ADDRESS + 8, 'h1FFFF, "INC_2 field");
    reg_write(OFFSET_ADDRESS + 4, 'h1234);
    axi_write(OFFSET_ADDRESS + 4, 'hFFFF_FFFF, response, 4'b0001);
    reg_expect(OFFSET_ADDRESS + 4, 'h12FF, "OFFSET_1 after a write of byte 0");
    reg_write(COEF_DATA_ADDRESS + 12, 'h0102_0304);
    axi_write(COEF_DATA_ADDRESS + 12, 'hA0B0_C0D0, response, 4'b1010);
    reg_expect(COEF_DATA_ADDRESS + 12, 'hA002_C004, "COEF_DATA_3 after a write of bytes 1 and 3");

    // address and data in either order, and a byte address
    axi_write_split(OFFSET_ADDRESS + 12, 'h0000_5A5A, response, 0, 3);
    reg_expect(OFFSET_ADDRESS + 12, 'h5A5A, "OFFSET_3 after a write with the data 3 cycles late");
    axi_write_split(OFFSET_ADDRESS + 12, 'h0000_A5A5, response, 4, 0);
    reg_expect(OFFSET_ADDRESS + 12, 'hA5A5, "OFFSET_3 after a write with the address 4 cycles late");
    axi_write(OFFSET_ADDRESS + 14, 'h0000_1357, response);
    reg_expect(OFFSET_ADDRESS + 12, 'h1357, "OFFSET_3 after a write to its byte address 2");
    shadow.reset_registers();
    for (int k = 0; k < BANDS; k++) begin
      reg_write(DELAY_ADDRESS + 4 * k, 0);
      reg_write(OFFSET_ADDRESS + 4 * k, 0);
      reg_write(INC_ADDRESS + 4 * k, 0);
    end
    reg_write(MIRROR_ADDRESS, 'hA);

    // a write and a read of one register in the same cycle
    for (int i = 0; i < 4; i++) begin
      reg_read(OFFSET_ADDRESS + 8, old_value);
      fork
        reg_write(OFFSET_ADDRESS + 8, 'h1000 * (i + 1) + 'h55);
        reg_read(OFFSET_ADDRESS + 8, data);
      join
      if (read_accept_edge <= write_accept_edge ? data !== old_value
                                                : data !== 'h1000 * (i + 1) + 'h55)
        fail($sformatf("read accepted at edge %0d with the write at edge %0d returned 0x%08h",
                       read_accept_edge, write_accept_edge, data));
      else
        note($sformatf("write and read accepted at edges %0d and %0d, read 0x%08h",
                       write_accept_edge, read_accept_edge, data));
    end
    reg_write(OFFSET_ADDRESS + 8, 0);

    // unmapped addresses
    axi_read('h14, data, response);
    if (response !== DECERR || data !== 0)
      fail($sformatf("read of 0x14 answered %02b with 0x%08h, expected DECERR and 0", response,
                     data));
    axi_read('h80, data, response);
    if (response !== DECERR || data !== 0)
      fail($sformatf("read of 0x80 answered %02b with 0x%08h, expected DECERR and 0", response,
                     data));
    axi_write('hFFFC, 'h1, response);
    if (response !== DECERR)
      fail($sformatf("write to 0xFFFC answered %02b, expected DECERR", response));

    // coefficient write and read-back
    make_coefficients(COEFFICIENTS_NORMAL);
    for (int i = 0; i < 4; i++) begin
      int pipe;
      int phase;
      pipe = i % 2;
      phase = i == 0 ? 0 : i == 3 ? PHASES - 1 : random_range(1, PHASES - 2);
      write_coefficient(pipe, phase, shadow.coefficient[pipe][phase]);
      reg_expect(COEF_CMD_ADDRESS, (pipe << 8) | phase, "COEF_CMD after a write command");
      for (int j = 0; j < 8; j++)
        reg_write(COEF_DATA_ADDRESS + 4 * j, 0);
      read_coefficient(pipe, phase, word);
      if (word !== shadow.coefficient[pipe][phase])
        fail($sformatf("coefficient word %0d of pipe %0d reads back as %064h, written %064h",
                       phase, pipe, word, shadow.coefficient[pipe][phase]));
    end
    note("loading the coefficient memories");
    load_coefficients();

    // stream with band 0 leaving [0, 2) every second sample
    write_band_settings('{0, 0, 0, 0}, '{0, 0, 0, 0}, '{'h10000, 0, 0, 0}, 4'hA);
    enable_stream("enable");
    wait_aligned();
    wait_pairs(50);
    reg_expect(CTRL_ADDRESS, 1, "CTRL while running");

    // a coefficient command while running
    axi_write(COEF_CMD_ADDRESS, (1 << 16) | (1 << 8) | 5, response);
    if (response !== SLVERR)
      fail($sformatf("write command while running answered %02b, expected SLVERR", response));
    axi_write(COEF_CMD_ADDRESS, (1 << 17) | 6, response);
    if (response !== SLVERR)
      fail($sformatf("read command while running answered %02b, expected SLVERR", response));
    expect_status_bits(1 << COEF_ERR_BIT, "after coefficient commands while running");

    // W1C of RANGE_ERR while band 0 keeps setting it, at several phases of the pattern
    for (int i = 0; i < 4; i++) begin
      wait_cycles(1 + i);
      reg_write(STATUS_ADDRESS, 1 << RANGE_ERR_LOW);
      range_cleared();
      read_status(status);
      check_range_status(status);
      if (!status[RANGE_ERR_LOW])
        fail($sformatf("STATUS 0x%08h: RANGE_ERR of band 0 cleared although band 0 keeps leaving [0, 2)",
                       status));
    end

    // W1C and EVENTS clear after a stall
    expect_alignment("lane 2 stop");
    lane_mute(2, 8);
    wait_aligned();
    wait_pairs(50);
    expect_status_bits((1 << STALL_BIT) | (1 << COEF_ERR_BIT), "after a stall");
    expect_events(1, "after a stall");
    reg_write(STATUS_ADDRESS, (1 << STALL_BIT) | (1 << COEF_ERR_BIT));
    read_status(status);
    if (status[STALL_BIT] || status[COEF_ERR_BIT] || !status[RANGE_ERR_LOW] || !status[ALIGNED_BIT])
      fail($sformatf("STATUS 0x%08h after W1C of STALL and COEF_ERR", status));
    reg_write(EVENTS_ADDRESS, 'h1234);
    expect_events(0, "after a write to EVENTS");
    expect_alignment("lane 3 stop");
    lane_mute(3, 8);
    wait_aligned();
    wait_pairs(50);
    expect_events(1, "after the next stall");

    // stop
    disable_stream();
    wait_cycles(100);
  endtask
