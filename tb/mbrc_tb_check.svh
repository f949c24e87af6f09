// Mantova-BRC testbench: output monitor against the model

  // A segment is the stream from one release to the next. Its marker word is not known from
  // the ports, so every marker word sent since the cause of the release is a candidate, and
  // candidates drop out as soon as their model disagrees with the output.
  mbrc_model candidates [$];
  int candidate_word [$];
  bit segment_active = 0;
  int segment_index = 0;
  bit expect_band = 0;
  longint segment_start_edge = 0;
  realtime segment_start_time = 0;
  int segments = 0;
  int mask_low [$];
  int mask_high [$];

  // release causes, stops and output gaps
  int realigns_allowed = 0;
  int segments_at_cause = 0;
  int cause_word = 0;
  longint quiet_from = -1;
  bit previous_valid = 0;
  bit ignore_until_gap = 0;
  bit end_at_gap = 0;
  int mismatches = 0;

  // triggers as sampled by the block, oldest first
  longint trigger_edge [$];
  int trigger_value [$];
  int trigger_flags_seen = 0;
  int replaced_triggers = 0;

  // statistics
  bit counting = 0;
  longint counted_cycles = 0;
  longint valid_cycles = 0;
  longint checked_pairs = 0;
  int saturated_samples = 0;
  bit [3:0] extremes_seen = '0;
  bit check_latency = 0;
  int expected_marker_word = -1;
  real port_latency_cycles = -1.0;
  int range_clear_index = 0;
  bit [3:0] range_history = '0;
  bit [3:0] range_history_possible = '0;

  // a new release is due, for the reason given
  function automatic void expect_alignment(string why);
    realigns_allowed++;
    segments_at_cause = segments;
    cause_word = source_now();
    quiet_from = -1;
    note($sformatf("expecting a new alignment (%s)", why));
  endfunction

  function automatic void expect_quiet(longint from);
    quiet_from = from;
    realigns_allowed = 0;
  endfunction

  // Called when core_rst_n falls: the core status clears, and the block searches again if
  // it is enabled.
  function automatic void reset_began();
    range_history = '0;
    range_history_possible = '0;
    range_clear_index = segment_active ? segment_index + 24 : 0;
    if (enabled) begin
      realigns_allowed++;
      segments_at_cause = segments;
      cause_word = source_now();
    end
  endfunction

  // Mask sample indices of the running segment from the comparison, for changes whose
  // exact sample the specification leaves open.
  function automatic void mask_samples(int low, int high);
    mask_low.push_back(low);
    mask_high.push_back(high);
  endfunction

  function automatic bit masked(int index);
    for (int i = 0; i < mask_low.size(); i++)
      if (index >= mask_low[i] && index <= mask_high[i])
        return 1;
    return 0;
  endfunction

  // fill a model with the aligned input it needs up to sample index
  function automatic void feed(mbrc_model model, int marker_word, int index);
    for (int k = 0; k < BANDS; k++)
      while (model.x[k].size() <= index)
        model.x[k].push_back(stimulus::sample(k, marker_word, model.x[k].size()));
  endfunction

  function automatic bit [63:0] expected_word(mbrc_model model, int marker_word, int band,
                                              int index);
    feed(model, marker_word, index);
    model.run(index + 1);
    return model.out_word(index, band);
  endfunction

  function automatic string describe_word(bit [63:0] word);
    return $sformatf("pipe 0 {%s}, pipe 1 {%s}", describe_result(word[31:0]),
                     describe_result(word[63:32]));
  endfunction

  // trigger input
  task automatic fire_trigger(int phase, int count = 1, bit at_once = 0);
    for (int i = 0; i < count; i++) begin
      if (!at_once || i > 0)
        @(negedge core_clk);
      trig_valid = 1;
      trig_phase = phase[15:0] + i * 16'h1111;
      trigger_edge.push_back(cycle + 1);
      trigger_value.push_back(trig_phase);
    end
    @(negedge core_clk);
    trig_valid = 0;
    trig_phase = tb_random();
  endtask

  // The triggered pair is the first whose band-A sample is loaded at edge 13 or later after
  // the trigger was sampled, and a later trigger for the same pair replaces an earlier one.
  function automatic int take_trigger(longint load_edge, output longint sampled_edge);
    int phase;
    phase = -1;
    sampled_edge = -1;
    while (trigger_edge.size() > 0 && trigger_edge[0] + 13 <= load_edge) begin
      if (phase >= 0)
        replaced_triggers++;
      phase = trigger_value[0];
      sampled_edge = trigger_edge[0];
      void'(trigger_edge.pop_front());
      void'(trigger_value.pop_front());
    end
    return phase;
  endfunction

  // Latency of the marker word's last sample, from the release read and, at the ports, from
  // the lane write of the word after the marker.
  function automatic void measure_latency(int marker_word);
    realtime lane_time;
    realtime load_time;
    measure_read_latency(marker_word);
    lane_time = 0;
    for (int k = 0; k < 4; k++) begin
      if (!marker_write_time[k].exists(marker_word + 1))
        return;
      if (marker_write_time[k][marker_word + 1] > lane_time)
        lane_time = marker_write_time[k][marker_word + 1];
    end
    load_time = $realtime - period_ns / 2.0;
    port_latency_cycles = (load_time - lane_time) / period_ns;
    note($sformatf("marker word %0d: last sample left %0.2f core cycles after the last lane took word %0d",
                   marker_word, port_latency_cycles, marker_word + 1));
    if (check_latency && port_latency_cycles > 24.0)
      fail($sformatf("latency %0.2f cycles from the lane write exceeds 24 (4 to the read and 20 after it)",
                     port_latency_cycles));
    if (check_latency && expected_marker_word >= 0 && marker_word != expected_marker_word)
      fail($sformatf("the release used marker word %0d, expected %0d", marker_word,
                     expected_marker_word));
  endfunction

  function automatic void note_saturation(bit [63:0] word);
    for (int half = 0; half < 2; half++) begin
      result_t result;
      result = unpack_result(word[32 * half +: 32]);
      if (result.saturated)
        saturated_samples++;
      if (result.i == 8191)
        extremes_seen[0] = 1;
      if (result.i == -8192)
        extremes_seen[1] = 1;
      if (result.q == 8191)
        extremes_seen[2] = 1;
      if (result.q == -8192)
        extremes_seen[3] = 1;
      if (result.trigger && half == 0 && !result.band)
        trigger_flags_seen++;
    end
  endfunction

  // range errors of the running segment since the last clear
  function automatic void close_range_history();
    if (candidates.size() == 0)
      return;
    range_history |= candidates[0].range_errors_between(range_clear_index + 16, segment_index);
    range_history_possible |= candidates[0].range_errors_between(range_clear_index - 2,
                                                                 segment_index);
    range_history_possible |= range_errors_ahead(24);
  endfunction

  function automatic bit [3:0] range_errors_ahead(int samples);
    bit [3:0] flags;
    flags = '0;
    if (candidates.size() == 0 || candidates[0].count == 0)
      return flags;
    for (int k = 0; k < BANDS; k++) begin
      int value;
      value = candidates[0].acc[k][candidates[0].count - 1];
      for (int n = 0; n < samples; n++) begin
        value += candidates[0].increment_at(k, candidates[0].count + n);
        if (value < 0 || value >= ACC_MODULUS)
          flags[k] = 1;
      end
    end
    return flags;
  endfunction

  // compare STATUS.RANGE_ERR with the model, allowing for samples still in the pipes
  task automatic check_range_status(logic [31:0] status);
    bit [3:0] must;
    bit [3:0] may;
    bit [3:0] got;
    must = range_history;
    may = range_history_possible;
    if (segment_active && candidates.size() > 0) begin
      must |= candidates[0].range_errors_between(range_clear_index + 16, segment_index);
      may |= candidates[0].range_errors_between(range_clear_index - 2, segment_index);
      may |= range_errors_ahead(24);
    end
    may |= must;
    got = status[RANGE_ERR_LOW +: 4];
    if ((got & must) != must || (got & ~may) != 0)
      fail($sformatf("STATUS.RANGE_ERR is %04b, the model gives %04b (and allows %04b)", got,
                     must, may));
    else
      note($sformatf("STATUS.RANGE_ERR %04b as the model gives", got));
  endtask

  // the W1C write of RANGE_ERR was made at the current output sample
  function automatic void range_cleared();
    range_history = '0;
    range_history_possible = '0;
    range_clear_index = segment_active ? segment_index : 0;
  endfunction

  // check one valid output word against the running segment's candidates
  function automatic bit match_segment(bit [63:0] word, bit band, int index, int phase);
    mbrc_model kept [$];
    int kept_word [$];
    bit skip;
    skip = masked(index);
    for (int c = 0; c < candidates.size(); c++) begin
      if (band == 0 && phase >= 0)
        candidates[c].add_trigger(index, phase);
      if (skip || expected_word(candidates[c], candidate_word[c], band, index) === word) begin
        kept.push_back(candidates[c]);
        kept_word.push_back(candidate_word[c]);
      end
    end
    if (kept.size() == 0)
      return 0;
    candidates = kept;
    candidate_word = kept_word;
    return 1;
  endfunction

  // try the candidates of a new release on its first output, sample 2 of band A
  function automatic bit start_segment(bit [63:0] word, int phase, longint sampled_edge,
                                       longint load_edge);
    mbrc_model kept [$];
    int kept_word [$];
    int low;
    low = cause_word - 2 * MARKER_PERIOD;
    if (low < 0)
      low = 0;
    low = (low + MARKER_PERIOD - 1) / MARKER_PERIOD * MARKER_PERIOD;
    for (int marker_word = low; marker_word <= source_now(); marker_word += MARKER_PERIOD) begin
      mbrc_model model;
      model = new(shadow.clone());
      if (phase >= 0 && sampled_edge >= load_edge - 24)
        model.add_trigger(2, phase);
      if (expected_word(model, marker_word, 0, 2) === word) begin
        kept.push_back(model);
        kept_word.push_back(marker_word);
      end
    end
    if (kept.size() == 0)
      return 0;
    close_range_history();
    range_clear_index = 0;
    candidates = kept;
    candidate_word = kept_word;
    segment_active = 1;
    segment_index = 2;
    expect_band = 1;
    segment_start_edge = load_edge;
    segment_start_time = $realtime - period_ns / 2.0;
    mask_low.delete();
    mask_high.delete();
    segments++;
    if (realigns_allowed > 0)
      realigns_allowed--;
    else
      fail("the stream started again after a release that nothing caused");
    if (kept.size() == 1)
      note($sformatf("aligned on marker word %0d", kept_word[0]));
    else
      note($sformatf("aligned, %0d marker words still fit the output", kept.size()));
    return 1;
  endfunction

  function automatic void report_mismatch(bit [63:0] word, bit band, int index);
    mismatches++;
    if (segment_active && candidates.size() > 0)
      fail($sformatf("output band tag %0b sample %0d of the alignment on marker word %0d: got %s, expected %s",
                     band, index, candidate_word[0], describe_word(word),
                     describe_word(expected_word(candidates[0], candidate_word[0], band, index))));
    else
      fail($sformatf("valid output that no alignment explains: got %s", describe_word(word)));
  endfunction

  function automatic void take_output(bit [63:0] word, longint load_edge);
    bit band;
    int index;
    int phase;
    longint sampled_edge;
    band = word[28];
    phase = -1;
    sampled_edge = -1;
    if (word[60] !== band)
      fail($sformatf("the halves carry band tags %0b and %0b", band, word[60]));
    if (band == 0)
      phase = take_trigger(load_edge, sampled_edge);
    index = band == 0 ? segment_index + 1 : segment_index;

    // the running segment
    if (segment_active && band == expect_band && match_segment(word, band, index, phase)) begin
      if (band == 1 && !previous_valid)
        fail($sformatf("out_valid dropped inside the pair of sample %0d", index));
      segment_index = index;
      expect_band = !band;
      checked_pairs += band;
      note_saturation(word);
      if (band == 1 && index == 3 && candidates.size() == 1)
        measure_latency(candidate_word[0]);
      follow_stream_reads(index);
      return;
    end

    // a new release
    if (band == 0 && !previous_valid && start_segment(word, phase, sampled_edge, load_edge)) begin
      note_saturation(word);
      return;
    end

    // neither: report, then follow the first candidate to list later samples too
    report_mismatch(word, band, index);
    if (segment_active && band == expect_band) begin
      candidates = '{candidates[0]};
      candidate_word = '{candidate_word[0]};
      segment_index = index;
      expect_band = !band;
    end else begin
      segment_active = 0;
      ignore_until_gap = 1;
    end
  endfunction

  // sample the outputs between edges
  always @(negedge core_clk)
    if (started) begin
      if (counting) begin
        counted_cycles++;
        if (out_valid === 1)
          valid_cycles++;
      end
      if (core_rst_n && axi_rst_n && out_valid !== 0 && out_valid !== 1)
        fail("out_valid is unknown");
      if (core_reset_acting() && out_valid === 1)
        fail($sformatf("out_valid is high while core_rst_n acts, %0d cycles after it fell",
                       cycle - core_reset_fell));
      if (out_valid === 1) begin
        if (quiet_from >= 0 && cycle >= quiet_from)
          fail($sformatf("valid output while the stream is stopped: %s",
                         describe_word(out_data)));
        if (!ignore_until_gap)
          take_output(out_data, cycle);
        previous_valid = 1;
      end else begin
        previous_valid = 0;
        ignore_until_gap = 0;
        if (end_at_gap) begin
          segment_active = 0;
          end_at_gap = 0;
        end
      end
    end

  // The ready and valid outputs must stay low while the register domain is in reset.
  always @(negedge core_clk)
    if (axi_reset_acting() &&
        (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid))
      fail($sformatf("AXI outputs high while axi_rst_n acts, %0d axi cycles after it fell: awready %0b, wready %0b, arready %0b, bvalid %0b, rvalid %0b",
                     axi_edges_since(axi_reset_fell), s_axi_awready, s_axi_wready,
                     s_axi_arready, s_axi_bvalid, s_axi_rvalid));

  // waits on the stream
  task automatic wait_aligned(int timeout_cycles = 3000);
    for (int i = 0; i < timeout_cycles; i++) begin
      @(negedge core_clk);
      if (segments > segments_at_cause) begin
        realigns_allowed = 0;
        return;
      end
    end
    fail($sformatf("no alignment within %0d cycles", timeout_cycles));
  endtask

  task automatic wait_pairs(int pairs);
    longint target;
    target = checked_pairs + pairs;
    for (int i = 0; i < 4 * pairs + 400 && checked_pairs < target; i++)
      @(negedge core_clk);
    if (checked_pairs < target)
      fail($sformatf("the stream delivered %0d of %0d pairs", checked_pairs - target + pairs, pairs));
  endtask

  // no valid output for a number of cycles
  task automatic expect_no_output(int cycles, string why);
    longint start_pairs;
    start_pairs = checked_pairs;
    repeat (cycles) begin
      @(negedge core_clk);
      if (out_valid === 1) begin
        fail($sformatf("valid output while %s", why));
        return;
      end
    end
  endtask

  task automatic measure_throughput(int cycles, output real samples_per_cycle);
    counted_cycles = 0;
    valid_cycles = 0;
    counting = 1;
    wait_cycles(cycles);
    counting = 0;
    samples_per_cycle = 2.0 * valid_cycles / counted_cycles;
  endtask

  // status expectations
  task automatic expect_status_bits(logic [31:0] bits, string what);
    logic [31:0] status;
    read_status(status);
    if ((status & bits) != bits)
      fail($sformatf("%s: STATUS 0x%08h lacks bits 0x%08h", what, status, bits));
    else
      note($sformatf("%s: STATUS 0x%08h", what, status));
  endtask

  task automatic expect_streaming_status(string what);
    logic [31:0] status;
    read_status(status);
    if (status[3:0] != 4'hF || !status[ALIGNED_BIT])
      fail($sformatf("%s: STATUS 0x%08h, expected LANE_READY 1111 and ALIGNED", what, status));
  endtask

  task automatic clear_status();
    reg_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
    range_cleared();
  endtask
