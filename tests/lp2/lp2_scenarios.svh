// Scenarios for the held coefficient words and the reused delay-RAM words

  localparam int SCAN_CYCLES = 96;

  // Event lines for the check script, with the output state at the event
  function automatic void mark(string name, string detail = "");
    $display("LP2_EVENT %s cycle=%0d time=%0.3f out_valid=%b %s", name, cycle, $realtime, out_valid,
             detail);
  endfunction

  function automatic void miss(string name, string why);
    $display("LP2_MISS %s at %0.3f ns: %s", name, $realtime, why);
  endfunction

  // wait for a driving point with out_valid high
  task automatic await_stream(int cycles = 600);
    for (int i = 0; i < cycles; i++) begin
      @(negedge core_clk);
      if (out_valid === 1'b1)
        return;
    end
  endtask

  task automatic expect_refused(string name, logic [15:0] address, logic [31:0] data);
    logic [1:0] response;
    await_stream();
    axi_write(address, data, response);
    if (response !== SLVERR)
      miss(name, $sformatf("COEF_CMD 0x%08h answered %02b, expected SLVERR", data, response));
    else
      mark(name, $sformatf("command=0x%08h response=SLVERR", data));
  endtask

  // stop, then start again and wait for the stream
  task automatic restart_stream(string name);
    enable_stream(name);
    mark("restart");
    wait_aligned();
    await_stream();
    mark(name);
  endtask

  task automatic stop_stream();
    await_stream();
    mark("stop");
    disable_stream();
  endtask

  // Every band stays on one phase, so that a held word stays in use across the
  // commands and the restart. Phases 1, 11, 32 and 63.
  task automatic scenario_coef_command();
    int phases [4] = '{1, 11, 32, 63};
    bit [255:0] word;
    start_block('{0, 1, 2, 3}, '{'h0400, 'h2C00, 'h8000, 'hFC00}, '{0, 0, 0, 0}, 4'hA);
    wait_pairs(100);

    // commands while running are refused
    expect_refused("coef_write_refused", COEF_CMD_ADDRESS, (1 << 16) | phases[0]);
    wait_pairs(40);
    expect_refused("coef_read_refused", COEF_CMD_ADDRESS, (1 << 17) | (1 << 8) | phases[2]);
    wait_pairs(40);
    expect_refused("coef_both_refused", COEF_CMD_ADDRESS, (3 << 16) | (1 << 8) | phases[3]);
    wait_pairs(40);

    // new words for the phases in use, written while stopped
    stop_stream();
    for (int pipe = 0; pipe < 2; pipe++)
      foreach (phases[k])
        write_coefficient(pipe, phases[k], coefficients::random_word(COEFFICIENTS_NORMAL, phases[k]));
    mark("coef_write_stopped");
    read_coefficient(1, phases[1], word);
    if (word !== shadow.coefficient[1][phases[1]])
      miss("coef_read_stopped", "the word read back differs from the one written");
    else
      mark("coef_read_stopped");
    restart_stream("stream_after_coef_write");
    wait_pairs(100);

    // one word of one pipe, restarted at once
    stop_stream();
    write_coefficient(0, phases[0], coefficients::random_word(COEFFICIENTS_SATURATING, phases[0] + 40));
    mark("coef_write_one");
    restart_stream("stream_after_coef_write_one");
    wait_pairs(100);

    // a read command alone, which leaves the words as they were
    stop_stream();
    read_coefficient(0, phases[2], word);
    mark("coef_read_one");
    restart_stream("stream_after_coef_read");
    wait_pairs(100);
  endtask

  // Triggers on every cycle of the read pattern, one onto the phase already in
  // use, one that wraps the window bit, and back-to-back pairs
  task automatic scenario_triggers();
    int values [4] = '{'h0000, 'h2100, 'hF000, 'h0800};
    start_block('{0, 1, 0, 3}, '{'h1000, 'h3000, 'h5000, 'h7000}, '{0, 0, 'h77, -'h33}, 4'hA);
    wait_pairs(60);
    for (int slot = 0; slot < 4; slot++) begin
      do begin
        @(negedge core_clk);
        #(period_ns / 4.0);
      end while (!(out_valid === 1 && out_data[28] == 0 && segment_index % 2 == 0));
      wait_cycles(slot);
      fire_trigger(values[slot], 1, 1);
      mark($sformatf("trigger_slot%0d", slot), $sformatf("phase=0x%04h", values[slot]));
      wait_pairs(40);
    end

    // two that fall on one pair, then two on different pairs
    wait_output_band(1);
    fire_trigger('hC000, 2, 1);
    mark("trigger_pair_same");
    wait_pairs(40);
    wait_output_band(0);
    fire_trigger('h3000, 2, 1);
    mark("trigger_pair_apart");
    wait_pairs(40);

    // triggers every few cycles onto alternating phases
    for (int i = 0; i < 6; i++) begin
      await_stream();
      fire_trigger(i % 2 ? 'h0000 : 'h4400, 1, 1);
      wait_cycles(3 + i);
    end
    mark("trigger_burst");
    wait_pairs(60);
  endtask

  // DELAY_k while running: odd, even, 0 and 1, the limits, and pauses
  task automatic scenario_delay_changes();
    int band [16] = '{0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3, 0, 1, 2, 3};
    int value [16] = '{5, 4, 7, 0, 4, 1, 0, 255, 1, 256, 2, 2, 2, 0, 1, 1};
    int index;
    start_block('{0, 1, 2, 3}, '{0, 'h4000, 'h8000, 'hC000}, '{'h41, 0, -'h23, 0}, 4'hA);
    wait_pairs(200);
    foreach (band[i]) begin
      await_stream();
      index = segment_index;
      reg_write(DELAY_ADDRESS + 4 * band[i], value[i]);
      apply_delay_change(band[i], index, value[i]);
      mark($sformatf("delay%0d_to_%0d", band[i], value[i]));
      wait_pairs(50);
    end

    // whole-source pauses and a single lane pause between reads
    source_pause(1);
    await_stream();
    mark("source_pause");
    wait_pairs(40);
    source_pause(3);
    wait_pairs(40);
    lane_pause(2, 1);
    wait_pairs(60);
  endtask

  // INC_k and OFFSET_k while running, each settled by a trigger
  task automatic scenario_inc_offset();
    int band [8] = '{0, 1, 2, 3, 0, 1, 2, 3};
    int increment [8] = '{'h400, -'h400, 'h10, -'h1, 0, 'h8000, -'h10, 'h10000};
    int index;
    start_block('{2, 0, 5, 1}, '{'h0000, 'h1000, 'h2000, 'h3000}, '{0, 0, 0, 0}, 4'h5);
    wait_pairs(100);
    foreach (band[i]) begin
      await_stream();
      index = segment_index;
      reg_write(INC_ADDRESS + 4 * band[i], increment[i] & 'h1FFFF);
      mask_samples(index, index + 60);
      for (int c = 0; c < candidates.size(); c++)
        candidates[c].add_increment_change(band[i], index + 4, increment[i]);
      mark($sformatf("inc%0d_to_%0d", band[i], increment[i]));
      wait_pairs(30);
      fire_trigger('h1000 * i);
      wait_pairs(30);
    end

    // OFFSET_k: used from the next trigger on
    for (int k = 0; k < BANDS; k++) begin
      await_stream();
      index = segment_index;
      reg_write(OFFSET_ADDRESS + 4 * k, 'h2400 * (k + 1));
      for (int c = 0; c < candidates.size(); c++)
        candidates[c].add_offset_change(k, index + 4, 'h2400 * (k + 1));
      mark($sformatf("offset%0d_changed", k));
      wait_pairs(20);
    end
    fire_trigger('h0000);
    mark("trigger_after_offsets");
    wait_pairs(80);
  endtask

  // core resets in mid-stream, then a register reset and a restart
  task automatic scenario_resets();
    int delay [BANDS] = '{1, 2, 0, 5};
    int offset [BANDS] = '{'h0400, 'h0800, 'h0C00, 'h1000};
    int increment [BANDS] = '{0, 'h13, 0, -'h7};
    start_block(delay, offset, increment, 4'hA);
    wait_pairs(100);
    for (int i = 0; i < 3; i++) begin
      await_stream();
      mark($sformatf("core_reset%0d", i));
      pulse_core_reset((i == 0 ? 0.4 : i == 1 ? 3.0 : 12.0) * period_ns);
      wait_aligned();
      await_stream();
      mark($sformatf("stream_after_core_reset%0d", i));
      wait_pairs(100);
    end

    // register reset: the configuration clears and the stream stops
    await_stream();
    axi_tick();
    mark("axi_reset");
    assert_axi_reset();
    shadow.reset_registers();
    enabled = 0;
    expect_quiet(cycle + 40);
    repeat (4)
      axi_tick();
    axi_rst_n = 1;
    wait_cycles(100);
    write_band_settings(delay, offset, increment, 4'hA);
    restart_stream("stream_after_axi_reset");
    wait_pairs(150);
  endtask

  // scan shift in mid-stream, back to functional mode, then a restart
  task automatic scenario_scan_shift();
    start_block('{3, 0, 7, 2}, '{'h8000, 'h2000, 'hC000, 'h4000}, '{0, 'h41, 0, -'h23}, 4'hA);
    wait_pairs(150);
    await_stream();
    scan_en = 1;
    mark("scan_on");
    repeat (SCAN_CYCLES) begin
      @(negedge core_clk);
      scan_in = tb_random();
    end
    scan_en = 0;
    scan_in = '0;
    mark("scan_off");
    $display("LP2_SCAN %0d core cycles with scan_en high", SCAN_CYCLES);
    wait_cycles(20);
    reg_write(CTRL_ADDRESS, 0);
    expect_quiet(cycle + 40);
    wait_cycles(60);
    restart_stream("release_after_scan");
    wait_pairs(100);
    fire_trigger('h2200);
    wait_pairs(100);
  endtask

  // Random start state of the core, then the resets. Before the first edge the
  // output register shows the start state, unknown unless it was drawn.
  task automatic scenario_random_start();
    #(period_ns / 4.0);
    if ($isunknown(out_data) || $isunknown(out_valid))
      miss("random_state", $sformatf("out_data %h before the first edge: the start state was not drawn", out_data));
    else
      mark("random_state", $sformatf("out_data=%h", out_data));
    fork
      begin
        wait_cycles(10);
        mark("reset_acting");
      end
    join_none
    start_block('{0, 3, 1, 2}, '{'h0400, 'h0400, 'hF000, 'h8800}, '{0, 0, 'h21, 0}, 4'hA);
    await_stream();
    mark("stream_after_random_start");
    wait_pairs(100);
    fire_trigger('h0000);
    wait_pairs(100);
  endtask

  task automatic run_scenario(string name);
    case (name)
      "coef_command":  scenario_coef_command();
      "triggers":      scenario_triggers();
      "delay_changes": scenario_delay_changes();
      "inc_offset":    scenario_inc_offset();
      "resets":        scenario_resets();
      "scan_shift":    scenario_scan_shift();
      "random_start":  scenario_random_start();
      default:         miss(name, "no such scenario");
    endcase
  endtask
