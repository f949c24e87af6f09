// Mantova-BRC testbench: reset, lane fault and register runs

  // DR-5: core resets in mid-traffic, and one with a lane clock stopped
  task automatic test_core_reset();
    real widths [5] = '{1.0, 3.0, 10.0, 0.4, 30.0};
    int targets [5] = '{52, 55, 58, 54, 50};
    logic [1:0] response;
    logic [31:0] status;
    logic [31:0] count;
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

    // Pulse core_rst_n when about 50 to 60 words have entered the buffers since their last
    // flush, which puts the write pointer in the upper half of its range. The widths run
    // from under one core cycle to 30 cycles.
    for (int i = 0; i < 5; i++) begin
      while ((source_now() - flush_word) % 64 != targets[i])
        @(negedge core_clk);
      note($sformatf("core reset of %0.1f ns, %0d words after the last flush", widths[i],
                     source_now() - flush_word));

      // Read the status during the longest reset: the core status reads as cleared and
      // COEF_ERR, which belongs to the register domain, is kept.
      fork
        pulse_core_reset(widths[i] * period_ns);
        if (widths[i] > 20.0) begin
          wait_cycles(10);
          reg_read(STATUS_ADDRESS, status);
          reg_read(EVENTS_ADDRESS, count);
          if (core_rst_n)
            fail("the reads meant for the reset came after it");
          if (status[13:0] != 0 || !status[COEF_ERR_BIT] || count != 0)
            fail($sformatf("STATUS 0x%08h and EVENTS %0d during the core reset: expected only COEF_ERR",
                           status, count));
          else
            note($sformatf("STATUS 0x%08h and EVENTS %0d during the core reset", status, count));
        end
      join
      flush_word = source_now();

      // An access and a trigger in the first cycle after the reset. A read accepted 4 or
      // more axi_clk cycles after the reset fell sees the core status cleared.
      fork
        fire_trigger('h3C3C, 1, 1);
        axi_read(STATUS_ADDRESS, status, response, 1);
      join
      if (response !== OKAY)
        fail("STATUS read right after the core reset did not answer OKAY");
      if ((read_accept_edge - 0.5) * period_ns < core_reset_fell_time + 8.0 * period_ns)
        note($sformatf("STATUS 0x%08h in the first read after the core reset, accepted too early to judge",
                       status));
      else if (status[13:4] != 0 || !status[COEF_ERR_BIT])
        fail($sformatf("STATUS 0x%08h in the first read after the core reset: expected the sticky bits but COEF_ERR clear, not aligned",
                       status));
      else
        note($sformatf("STATUS 0x%08h in the first read after the core reset", status));
      wait_cycles(10);
      read_status(status);
      if (status[13:5] != 0 || !status[COEF_ERR_BIT] || status[ALIGNED_BIT])
        fail($sformatf("STATUS 0x%08h after the core reset: expected sticky bits but COEF_ERR clear, not aligned",
                       status));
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

    // Reset one lane alone for less than one rx_clk cycle, then for 3, 10 and 20 cycles,
    // each starting just after a marker so that the lane is back before the next one.
    for (int i = 0; i < 4; i++) begin
      int slots;
      int lane;
      slots = i == 0 ? 0 : i == 1 ? 3 : i == 2 ? 10 : 20;
      lane = i == 0 ? 0 : i == 1 ? 1 : 3;
      wait_after_marker(2);
      expect_alignment($sformatf("lane %0d reset of %0d cycles", lane, slots));
      fork
        if (slots == 0)
          pulse_rx_reset_short(lane, 0.25);
        else
          pulse_rx_reset(lane, slots);
        if (slots >= 10) begin
          wait_words(slots - 4);
          read_status(data);
          if (data[lane] || data[ALIGNED_BIT] || !data[LANE_FLUSH_BIT])
            fail($sformatf("STATUS 0x%08h during the lane %0d reset: expected the lane not ready, not aligned, LANE_FLUSH",
                           data, lane));
          else
            note($sformatf("STATUS 0x%08h during the lane %0d reset", data, lane));
        end
      join
      wait_aligned();
      wait_pairs(60);
      expect_status_bits(1 << LANE_FLUSH_BIT, $sformatf("after the lane %0d reset", lane));
      expect_events(i + 1, $sformatf("after the lane %0d reset", lane));
      expect_streaming_status($sformatf("after the lane %0d reset", lane));
    end

    // a refused coefficient command sets COEF_ERR, the register domain's own status bit
    axi_write(COEF_CMD_ADDRESS, (1 << 17) | 9, response);
    if (response !== SLVERR)
      fail($sformatf("coefficient command while running answered %02b, expected SLVERR",
                     response));
    expect_status_bits(1 << COEF_ERR_BIT, "after a refused command");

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
    read_status(data);
    if (!data[LANE_FLUSH_BIT] || data[COEF_ERR_BIT])
      fail($sformatf("STATUS 0x%08h after axi_rst_n: expected LANE_FLUSH kept and COEF_ERR clear",
                     data));
    else
      note($sformatf("STATUS 0x%08h after axi_rst_n", data));
    expect_events(4, "after axi_rst_n");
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
    logic [31:0] status;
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

    // Lane 3's clock stops for 200 ns. The stall flushes every buffer, and lane 3 must stay
    // not ready until its clock runs again.
    expect_alignment("lane 3 clock stop of 200 ns");
    stop_rx_clock(3);
    wait_cycles(120);
    read_status(status);
    if (status[3:0] != 4'b0111 || status[ALIGNED_BIT] || !status[STALL_BIT])
      fail($sformatf("STATUS 0x%08h with lane 3's clock stopped: expected LANE_READY 0111, not aligned, STALL",
                     status));
    else
      note($sformatf("STATUS 0x%08h with lane 3's clock stopped", status));
    wait_cycles(60);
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

  // Read COEF_CMD back to back while a command runs. The bit of the other command was
  // written as 0, so it must read 0 throughout.
  task automatic poll_command(logic [31:0] command);
    logic [31:0] data;
    logic [1:0] response;
    int done;
    int polls;
    done = writes_done;
    polls = 0;
    fork
      reg_write(COEF_CMD_ADDRESS, command);
      while (writes_done == done) begin
        axi_read(COEF_CMD_ADDRESS, data, response, 1);
        polls++;
        if (response !== OKAY || (data[17:16] & ~command[17:16]) != 0 || data[31:18] != 0 ||
            data[15:9] != 0 || data[7:6] != 0)
          fail($sformatf("COEF_CMD read 0x%08h (%02b) while the command 0x%08h ran",
                         data, response, command));
      end
    join
    note($sformatf("COEF_CMD read %0d times during the command 0x%08h", polls, command));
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

    // a write and a read of one register in the same cycle, on a setting and on staging
    for (int i = 0; i < 6; i++) begin
      logic [15:0] address;
      logic [31:0] value;
      address = i < 3 ? OFFSET_ADDRESS + 8 : COEF_DATA_ADDRESS + 20;
      value = i < 3 ? 'h1000 * (i + 1) + 'h55 : 'h1357_9BDF * i;
      reg_read(address, old_value);
      fork
        reg_write(address, value);
        reg_read(address, data);
      join
      if (read_accept_edge <= write_accept_edge ? data !== old_value : data !== value)
        fail($sformatf("read of 0x%02h accepted at edge %0d with the write at edge %0d returned 0x%08h",
                       address, read_accept_edge, write_accept_edge, data));
      else
        note($sformatf("write and read of 0x%02h accepted at edges %0d and %0d, read 0x%08h",
                       address, write_accept_edge, read_accept_edge, data));
    end
    reg_write(OFFSET_ADDRESS + 8, 0);
    reg_write(COEF_DATA_ADDRESS + 20, 0);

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
      write_coefficient(pipe, phase, ~shadow.coefficient[pipe][phase]);
      write_coefficient(pipe, phase, shadow.coefficient[pipe][phase]);
      reg_expect(COEF_CMD_ADDRESS, (pipe << 8) | phase, "COEF_CMD after a write command");

      // a write command leaves the staging registers as they were
      for (int j = 0; j < 8; j++)
        reg_expect(COEF_DATA_ADDRESS + 4 * j, shadow.coefficient[pipe][phase][32 * j +: 32],
                   "COEF_DATA after a write command");
      poll_command((1 << 16) | (pipe << 8) | phase);
      poll_command((1 << 17) | (pipe << 8) | phase);
      for (int j = 0; j < 8; j++)
        reg_write(COEF_DATA_ADDRESS + 4 * j, 0);
      read_coefficient(pipe, phase, word);
      if (word !== shadow.coefficient[pipe][phase])
        fail($sformatf("coefficient word %0d of pipe %0d reads back as %064h, written %064h",
                       phase, pipe, word, shadow.coefficient[pipe][phase]));

      // WRITE and READ in one command: the write comes first, so the staging registers
      // keep the new word, and the old one must not come back
      for (int j = 0; j < 8; j++)
        reg_write(COEF_DATA_ADDRESS + 4 * j, ~shadow.coefficient[pipe][phase][32 * j +: 32]);
      poll_command((3 << 16) | (pipe << 8) | phase);
      for (int j = 0; j < 8; j++)
        reg_expect(COEF_DATA_ADDRESS + 4 * j, ~shadow.coefficient[pipe][phase][32 * j +: 32],
                   "COEF_DATA after a WRITE+READ command");
      for (int j = 0; j < 8; j++)
        reg_write(COEF_DATA_ADDRESS + 4 * j, 0);
      read_coefficient(pipe, phase, word);
      if (word !== ~shadow.coefficient[pipe][phase])
        fail($sformatf("coefficient word %0d of pipe %0d reads back as %064h after a WRITE+READ command of %064h",
                       phase, pipe, word, ~shadow.coefficient[pipe][phase]));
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
