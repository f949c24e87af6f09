// Mantova-BRC testbench: elastic buffer reads

  localparam int READ_LATENCY_LIMIT = 20;
  localparam int COMMON_READ_SPACING = 4;
  localparam int BUFFER_ENTRIES = 32;

  // register-file models of the build, by lane
  int macro_lane [];
  bit buffers_armed = 0;

  // entry state since the last write
  bit entry_written [4][BUFFER_ENTRIES];
  bit [40:0] entry_word [4][BUFFER_ENTRIES];
  int entry_reads [4][BUFFER_ENTRIES];
  realtime entry_write_time [4][BUFFER_ENTRIES];

  // reads grouped by core edge, oldest first
  realtime edge_time [$];
  bit [3:0] edge_lanes [$];
  bit [3:0] edge_markers [$];
  bit [4*40-1:0] edge_data [$];

  // totals
  longint buffer_reads = 0;
  longint buffer_writes = 0;
  int most_entry_reads = 0;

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

  // The lane is the digit after u_elastic in the model's instance path, which the RTL and the
  // netlists keep.
  function automatic int lane_of_path(string path);
    for (int i = 0; i + 9 < path.len(); i++)
      if (path.substr(i, i + 8) == "u_elastic" && path[i + 9] >= "0" && path[i + 9] <= "3")
        return path[i + 9] - "0";
    return -1;
  endfunction

  // Start the log once the first reset acts, so that no state from before it is judged.
  function automatic void arm_buffer_log();
    bit [3:0] found;
    found = '0;
    macro_lane = new[fakeregfile_32x46_log::macros.size()];
    foreach (macro_lane[i]) begin
      macro_lane[i] = lane_of_path(fakeregfile_32x46_log::macros[i]);
      if (macro_lane[i] < 0)
        fail($sformatf("the register file at %s is in no elastic buffer",
                       fakeregfile_32x46_log::macros[i]));
      else if (found[macro_lane[i]])
        fail($sformatf("a second register file for lane %0d, at %s", macro_lane[i],
                       fakeregfile_32x46_log::macros[i]));
      else
        found[macro_lane[i]] = 1;
    end
    if (found != 4'hF)
      fail($sformatf("register files found for lanes %04b, expected all four", found));

    for (int lane = 0; lane < 4; lane++)
      for (int entry = 0; entry < BUFFER_ENTRIES; entry++) begin
        entry_written[lane][entry] = 0;
        entry_word[lane][entry] = '0;
        entry_reads[lane][entry] = 0;
        entry_write_time[lane][entry] = 0;
      end
    edge_time.delete();
    edge_lanes.delete();
    edge_markers.delete();
    edge_data.delete();
    buffer_reads = 0;
    buffer_writes = 0;
    most_entry_reads = 0;
    release_segment = -1;
    stream_read = -1;
    fakeregfile_32x46_log::reads.delete();
    fakeregfile_32x46_log::writes.delete();
    fakeregfile_32x46_log::logging = 1;
    buffers_armed = 1;
  endfunction

  function automatic void take_buffer_write(fakeregfile_32x46_log::access_t access);
    int lane;
    bit [4:0] entry;
    lane = macro_lane[access.macro];
    entry = access.address;
    if (lane < 0)
      return;
    entry_word[lane][entry] = (access.data[40:0] & access.mask[40:0])
                              | (entry_word[lane][entry] & ~access.mask[40:0]);
    entry_written[lane][entry] = 1;
    entry_reads[lane][entry] = 0;
    entry_write_time[lane][entry] = access.at;
    buffer_writes++;
  endfunction

  // Count the read, check its word and add it to the record of its edge.
  function automatic void take_buffer_read(fakeregfile_32x46_log::access_t access);
    int lane;
    bit [4:0] entry;
    int last;
    bit [3:0] lanes;
    bit [3:0] markers;
    bit [4*40-1:0] words;
    lane = macro_lane[access.macro];
    entry = access.address;
    if (lane < 0)
      return;
    buffer_reads++;
    if (!entry_written[lane][entry])
      fail($sformatf("lane %0d buffer entry %0d read at %0.3f ns, with no word written to it",
                     lane, entry, access.at));
    else if (access.data[40:0] !== entry_word[lane][entry])
      fail($sformatf("lane %0d buffer entry %0d read at %0.3f ns gave 0x%011h, its word is 0x%011h",
                     lane, entry, access.at, access.data[40:0], entry_word[lane][entry]));
    entry_reads[lane][entry]++;
    if (entry_reads[lane][entry] > most_entry_reads)
      most_entry_reads = entry_reads[lane][entry];
    if (entry_reads[lane][entry] == 3)
      fail($sformatf("lane %0d buffer entry %0d read a third time at %0.3f ns since its write at %0.3f ns",
                     lane, entry, access.at, entry_write_time[lane][entry]));

    if (edge_time.size() == 0 || edge_time[$] != access.at) begin
      edge_time.push_back(access.at);
      edge_lanes.push_back('0);
      edge_markers.push_back('0);
      edge_data.push_back('0);
    end
    last = edge_time.size() - 1;
    lanes = edge_lanes[last];
    markers = edge_markers[last];
    words = edge_data[last];
    lanes[lane] = 1;
    markers[lane] = access.data[40];
    words[40 * lane +: 40] = access.data[39:0];
    edge_lanes[last] = lanes;
    edge_markers[last] = markers;
    edge_data[last] = words;
  endfunction

  // The model logs a read half a period after its edge, so only accesses a core period old are
  // taken, in the order of their edges, and a read before a write of the same instant.
  always @(negedge core_clk)
    if (buffers_armed) begin
      realtime settled;
      settled = $realtime - period_ns;
      forever begin
        if (fakeregfile_32x46_log::reads.size() > 0 && fakeregfile_32x46_log::reads[0].at <= settled
            && (fakeregfile_32x46_log::writes.size() == 0
                || fakeregfile_32x46_log::reads[0].at <= fakeregfile_32x46_log::writes[0].at))
          take_buffer_read(fakeregfile_32x46_log::reads.pop_front());
        else if (fakeregfile_32x46_log::writes.size() > 0
                 && fakeregfile_32x46_log::writes[0].at <= settled)
          take_buffer_write(fakeregfile_32x46_log::writes.pop_front());
        else
          break;
      end
    end

  function automatic bit [39:0] lane_word_read(int index, int lane);
    return edge_data[index][40 * lane +: 40];
  endfunction

  // a read, for messages
  function automatic string describe_read(int index);
    return $sformatf("read at %0.3f ns of lanes %04b, markers %04b", edge_time[index],
                     edge_lanes[index], edge_markers[index]);
  endfunction

  // a common read of one source word
  function automatic bit read_takes_word(int index, int word);
    if (edge_lanes[index] != 4'hF)
      return 0;
    for (int k = 0; k < 4; k++)
      if (lane_word_read(index, k) != stimulus::word(k, word) ||
          edge_markers[index][k] != stimulus::marker(word))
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
    for (int i = edge_time.size() - 1; i >= 0 && found < 0; i--)
      if (edge_time[i] < segment_start_time && edge_lanes[i] == 4'hF && edge_markers[i] == 4'hF)
        found = i;
    if (found < 0) begin
      fail($sformatf("no common read of four marker words was logged before the release on marker word %0d",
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
    stream_read_time = edge_time[found];
  endfunction

  // Latency of the marker word's last sample, loaded now, from the release read.
  function automatic void measure_read_latency(int marker_word);
    realtime load_time;
    if (release_segment != segments)
      find_release_read(marker_word);
    if (release_read < 0)
      return;
    load_time = $realtime - period_ns / 2.0;
    read_latency_cycles = int'((load_time - edge_time[release_read]) / period_ns);
    note($sformatf("marker word %0d: read at %0.3f ns, last sample loaded at %0.3f ns, %0d core cycles",
                   marker_word, edge_time[release_read], load_time, read_latency_cycles));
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
    if (candidates.size() != 1)
      return;
    if (release_segment != segments)
      find_release_read(candidate_word[0]);
    if (stream_read < 0)
      return;
    newest = newest_sample_used(candidates[0], index);
    if (newest < 0)
      return;
    last_word = candidate_word[0] + newest / 2;
    while (stream_word < last_word && stream_read + 1 < edge_time.size()) begin
      int next;
      realtime spacing;
      next = stream_read + 1;
      spacing = edge_time[next] - stream_read_time;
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
      stream_read_time = edge_time[next];
    end
  endfunction

  function automatic void report_buffer_reads();
    note($sformatf("buffers: %0d writes, %0d reads on %0d core edges, an entry read at most %0d times",
                   buffer_writes, buffer_reads, edge_time.size(), most_entry_reads));
    note($sformatf("buffers: %0d release reads found, %0d reads after them checked as common reads of the next word",
                   release_reads_found, stream_reads_checked));
  endfunction
