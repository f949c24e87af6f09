// Mantova-BRC testbench: elastic buffer reads

  localparam int READ_LATENCY_LIMIT = 20;
  localparam int COMMON_READ_SPACING = 4;

  // the monitors are bound only in the builds that add tb/mbrc_tb_buffer_monitor.sv
  bit buffers_bound = 0;

  // release read of the running segment
  int release_segment = -1;
  int release_read = -1;

  // latency from the release read, of the last measured segment
  int read_latency_cycles = -1;

  // the stream's reads that are checked so far: the last one, its word and its time
  int stream_read = -1;
  int stream_word = 0;
  realtime stream_read_time = 0;
  int release_reads_found = 0;
  int stream_reads_checked = 0;

  // report what the monitors found
  always @(negedge core_clk)
    while (mbrc_tb_buffer_pkg::problems.size() > 0)
      fail(mbrc_tb_buffer_pkg::problems.pop_front());

  function automatic void arm_buffer_monitors();
    buffers_bound = mbrc_tb_buffer_pkg::lanes_found != 0;
    if (!buffers_bound)
      note("no buffer monitors in this build: buffer reads and the latency from the release read are not checked");
    else if (mbrc_tb_buffer_pkg::lanes_found != 4'hF)
      fail($sformatf("buffer monitors found on lanes %04b, expected all four",
                     mbrc_tb_buffer_pkg::lanes_found));
    mbrc_tb_buffer_pkg::arm();
    release_segment = -1;
    stream_read = -1;
  endfunction

  function automatic bit [39:0] lane_word_read(int index, int lane);
    return mbrc_tb_buffer_pkg::edge_data[index][40 * lane +: 40];
  endfunction

  // a read, for messages
  function automatic string describe_read(int index);
    return $sformatf("read at %0.3f ns of lanes %04b, markers %04b",
                     mbrc_tb_buffer_pkg::edge_time[index], mbrc_tb_buffer_pkg::edge_lanes[index],
                     mbrc_tb_buffer_pkg::edge_markers[index]);
  endfunction

  // a common read of one source word
  function automatic bit read_takes_word(int index, int word);
    if (mbrc_tb_buffer_pkg::edge_lanes[index] != 4'hF)
      return 0;
    for (int k = 0; k < 4; k++)
      if (lane_word_read(index, k) != stimulus::word(k, word) ||
          mbrc_tb_buffer_pkg::edge_markers[index][k] != stimulus::marker(word))
        return 0;
    return 1;
  endfunction

  // The release read is the last common read of four marker words before the segment's first
  // output, and it must take the marker word that the output shows.
  function automatic void find_release_read(int marker_word);
    int found;
    found = -1;
    release_segment = segments;
    release_read = -1;
    stream_read = -1;
    for (int i = mbrc_tb_buffer_pkg::edge_time.size() - 1; i >= 0 && found < 0; i--)
      if (mbrc_tb_buffer_pkg::edge_time[i] < segment_start_time &&
          mbrc_tb_buffer_pkg::edge_lanes[i] == 4'hF && mbrc_tb_buffer_pkg::edge_markers[i] == 4'hF)
        found = i;
    if (found < 0) begin
      fail($sformatf("no common read of four marker words was recorded before the release on marker word %0d",
                     marker_word));
      return;
    end
    if (!read_takes_word(found, marker_word)) begin
      fail($sformatf("the release %s did not take marker word %0d", describe_read(found),
                     marker_word));
      return;
    end
    release_read = found;
    release_reads_found++;
    stream_read = found;
    stream_word = marker_word;
    stream_read_time = mbrc_tb_buffer_pkg::edge_time[found];
  endfunction

  // Latency of the marker word's last sample, loaded now, from the release read.
  function automatic void measure_read_latency(int marker_word);
    realtime load_time;
    if (!buffers_bound)
      return;
    if (release_segment != segments)
      find_release_read(marker_word);
    if (release_read < 0)
      return;
    load_time = $realtime - period_ns / 2.0;
    read_latency_cycles = int'((load_time - mbrc_tb_buffer_pkg::edge_time[release_read]) / period_ns);
    note($sformatf("marker word %0d: read at %0.3f ns, last sample loaded at %0.3f ns, %0d core cycles",
                   marker_word, mbrc_tb_buffer_pkg::edge_time[release_read], load_time,
                   read_latency_cycles));
    if (check_latency && read_latency_cycles > READ_LATENCY_LIMIT)
      fail($sformatf("latency %0d > %0d core cycles from the release read of marker word %0d",
                     read_latency_cycles, READ_LATENCY_LIMIT, marker_word));
  endfunction

  // Newest input sample that output sample `index` must have used in some band: sample
  // index - 1 - DELAY_k, with the largest delay that a change around the index allows.
  function automatic int newest_sample_used(mbrc_model model, int index);
    int newest;
    newest = -1;
    for (int k = 0; k < BANDS; k++) begin
      int delay;
      delay = model.delay_at(k, index);
      if (model.delay_at(k, index - 64) > delay)
        delay = model.delay_at(k, index - 64);
      if (model.delay_at(k, index + 64) > delay)
        delay = model.delay_at(k, index + 64);
      if (index - 1 - delay > newest)
        newest = index - 1 - delay;
    end
    return newest;
  endfunction

  // While the block streams every read is a common read, at least four core cycles after the
  // one before, taking the next word of every lane. The stream is known to run up to the read
  // of the newest word that a checked output used, so the reads up to that one are checked.
  function automatic void follow_stream_reads(int index);
    int newest;
    int last_word;
    if (!buffers_bound || candidates.size() != 1)
      return;
    if (release_segment != segments)
      find_release_read(candidate_word[0]);
    if (stream_read < 0)
      return;
    newest = newest_sample_used(candidates[0], index);
    if (newest < 0)
      return;
    last_word = candidate_word[0] + newest / 2;
    while (stream_word < last_word && stream_read + 1 < mbrc_tb_buffer_pkg::edge_time.size()) begin
      int next;
      realtime spacing;
      next = stream_read + 1;
      spacing = mbrc_tb_buffer_pkg::edge_time[next] - stream_read_time;
      if (!read_takes_word(next, stream_word + 1) ||
          spacing < (COMMON_READ_SPACING - 0.5) * period_ns) begin
        fail($sformatf("while streaming on marker word %0d the %s, %0.1f core cycles after the read of word %0d, is not a common read of word %0d",
                       candidate_word[0], describe_read(next), spacing / period_ns, stream_word,
                       stream_word + 1));
        stream_read = -1;
        return;
      end
      stream_read = next;
      stream_word++;
      stream_reads_checked++;
      stream_read_time = mbrc_tb_buffer_pkg::edge_time[next];
    end
  endfunction

  function automatic void report_buffer_reads();
    if (!buffers_bound)
      return;
    note($sformatf("buffers: %0d writes, %0d reads on %0d core edges, an entry read at most %0d times",
                   mbrc_tb_buffer_pkg::writes, mbrc_tb_buffer_pkg::reads,
                   mbrc_tb_buffer_pkg::edge_time.size(), mbrc_tb_buffer_pkg::most_reads));
    note($sformatf("buffers: %0d release reads found, %0d reads after them checked as common reads of the next word",
                   release_reads_found, stream_reads_checked));
  endfunction
