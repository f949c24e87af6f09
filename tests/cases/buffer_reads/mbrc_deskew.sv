// Lane deskew with the marker search held on
module mbrc_deskew (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,

  input  logic [3:0]       lane_ready,
  input  logic [3:0]       lane_has_word,
  input  logic [3:0]       lane_has_two,
  input  logic [3:0]       lane_level13,
  input  logic [3:0][40:0] lane_rdata,
  input  logic [3:0]       lane_overflow,
  input  logic [3:0]       lane_reset,
  output logic             lane_flush,
  output logic [3:0]       lane_read,
  output logic [3:0]       lane_pop,

  output logic             word_valid,
  output logic             word_first,
  output logic             word_marker,
  output logic [3:0][39:0] word_data,
  output logic             kill,

  input  logic [4:0]       sticky_clear,
  input  logic             events_clear,
  output logic [3:0]       status_lane_ready,
  output logic             status_aligned,
  output logic [4:0]       status_sticky,
  output logic [15:0]      status_events
);

  typedef enum logic [1:0] {
    MODE_STOP   = 2'b00,
    MODE_WAIT   = 2'b01,
    MODE_SEARCH = 2'b10,
    MODE_STREAM = 2'b11
  } mode_t;

  mode_t       mode_q;
  mode_t       mode_next;
  logic        enable_q;
  logic [3:0]  look_q;
  logic [3:0]  marked_q;
  logic [3:0]  markers;
  logic [3:0]  probe;
  logic [3:0]  discard;
  logic        searching;
  logic        discarding;
  logic        streaming;
  logic        release_read;
  logic        stream_read;
  logic        common_read;
  logic        read_q;
  logic        first_q;
  logic [4:0]  gap_q;
  logic        markers_agree;
  logic        mismatch_q;
  logic        overflow_now;
  logic        lane_flush_now;
  logic        offset_hit;
  logic        offset_now;
  logic        retry;
  logic        retried_q;
  logic        stall_now;
  logic [4:0]  sticky_set;
  logic        event_now;
  logic        kill_next;
  logic        flush_q;
  logic        kill_q;
  logic        word_valid_q;
  logic        word_first_q;
  logic        word_marker_q;
  logic [3:0][39:0] word_data_q;
  logic [4:0]  sticky_clear_q;
  logic        events_clear_q;
  logic [3:0]  lane_ready_q;
  logic        aligned_q;
  logic [4:0]  sticky_q;
  logic [15:0] events_q;

  // Register the control inputs at the long wires from the registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      sticky_clear_q <= 5'd0;
      events_clear_q <= 1'b0;
    end else begin
      enable_q <= enable;
      sticky_clear_q <= sticky_clear;
      events_clear_q <= events_clear;
    end
  end

  assign searching = enable_q;
  assign streaming = enable_q & (mode_q == MODE_STREAM);

  // Drop every word while stopped or waiting for the lanes, so that no
  // buffer fills up and the lanes stay ready
  assign discarding = ~mode_q[1];

  // Probe each lane's oldest word, drop it unless it carries the marker
  for (genvar k = 0; k < 4; k++) begin : g_lane
    assign markers[k] = lane_rdata[k][40];
  end

  assign probe = ~look_q & ~marked_q & lane_has_word;
  assign discard = look_q & ~markers;

  // Release on all four marker words with a word behind each
  assign release_read = searching & (&marked_q) & (&lane_has_two);

  // Read all lanes at most once every four cycles
  assign stream_read = streaming & (&lane_has_word) & (gap_q >= 5'd3);
  assign common_read = release_read | stream_read;

  assign lane_read = {4{common_read}} | ({4{searching}} & probe);
  assign lane_pop = {4{common_read}}
                  | ({4{searching}} & discard)
                  | ({4{retry}} & marked_q)
                  | ({4{discarding}} & lane_has_word);

  // Compare the marker bits of each common read
  assign markers_agree = (&markers) | ~(|markers);

  // Collect events
  assign overflow_now = |lane_overflow;
  assign lane_flush_now = |lane_reset;
  assign stall_now = (mode_q == MODE_STREAM) & gap_q[4];

  // Forgive the first offset in a search: the buffers restart empty at
  // nearly the same time, so a late lane can hold a marker that an earlier
  // lane passed before it was ready. The holding lanes drop that marker and
  // all lanes meet at the next one; a second offset is an error.
  assign offset_hit = (mode_q == MODE_SEARCH) & (|(marked_q & lane_level13)) & ~(&marked_q);
  assign offset_now = offset_hit & retried_q;
  assign retry = searching & offset_hit & ~retried_q;

  // Drop a mismatch found after another event has already restarted the search
  assign sticky_set = {stall_now, offset_now, lane_flush_now, overflow_now, mismatch_q & (mode_q == MODE_STREAM)};
  assign event_now = enable_q & (|sticky_set);
  assign kill_next = event_now | (~enable_q & (mode_q != MODE_STOP));

  // Step the search: stop, wait for all lanes ready, search, stream
  always_comb begin
    mode_next = mode_q;
    if (!enable_q) begin
      mode_next = MODE_STOP;
    end else if (event_now) begin
      mode_next = MODE_WAIT;
    end else if (mode_q == MODE_STOP) begin
      mode_next = MODE_WAIT;
    end else if (mode_q == MODE_WAIT) begin
      if (&lane_ready) begin
        mode_next = MODE_SEARCH;
      end
    end else if (mode_q == MODE_SEARCH) begin
      if (release_read) begin
        mode_next = MODE_STREAM;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode_q <= MODE_STOP;
    end else begin
      mode_q <= mode_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_q <= 4'd0;
      marked_q <= 4'd0;
    end else if (mode_next != MODE_SEARCH | mode_q != MODE_SEARCH) begin
      look_q <= 4'd0;
      marked_q <= 4'd0;
    end else begin
      look_q <= probe;
      marked_q <= (marked_q & ~{4{retry}}) | (look_q & markers);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retried_q <= 1'b0;
    end else begin
      retried_q <= (mode_next == MODE_SEARCH) & (mode_q == MODE_SEARCH) & (retried_q | retry);
    end
  end

  // Count cycles since the last common read, up to the stall at 16
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_q <= 5'd0;
    end else if (common_read) begin
      gap_q <= 5'd0;
    end else if (!gap_q[4]) begin
      gap_q <= gap_q + 5'd1;
    end
  end

  // Capture the four words one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      first_q <= 1'b0;
      word_valid_q <= 1'b0;
      word_first_q <= 1'b0;
      mismatch_q <= 1'b0;
    end else begin
      read_q <= common_read;
      first_q <= release_read;
      word_valid_q <= read_q & streaming & markers_agree;
      word_first_q <= first_q;
      mismatch_q <= read_q & streaming & ~markers_agree;
    end
  end

  // Flush the lanes on every event, stop and start; kill on events and stops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_q <= 1'b1;
      kill_q <= 1'b1;
    end else begin
      flush_q <= event_now | (enable_q ^ (mode_q != MODE_STOP));
      kill_q <= kill_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      word_marker_q <= &markers;
      for (int k = 0; k < 4; k++) begin
        word_data_q[k] <= lane_rdata[k][39:0];
      end
    end
  end

  assign lane_flush = flush_q;
  assign kill = kill_q;
  assign word_valid = word_valid_q;
  assign word_first = word_first_q;
  assign word_marker = word_marker_q;
  assign word_data = word_data_q;

  // Keep status: sticky bits set by their events, counter saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_ready_q <= 4'd0;
      aligned_q <= 1'b0;
      sticky_q <= 5'd0;
    end else begin
      lane_ready_q <= lane_ready;
      aligned_q <= mode_next == MODE_STREAM;
      sticky_q <= (sticky_q & ~sticky_clear_q) | ({5{enable_q}} & sticky_set);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      events_q <= 16'd0;
    end else if (event_now) begin
      if (events_clear_q) begin
        events_q <= 16'd1;
      end else if (events_q != 16'hffff) begin
        events_q <= events_q + 16'd1;
      end
    end else if (events_clear_q) begin
      events_q <= 16'd0;
    end
  end

  assign status_lane_ready = lane_ready_q;
  assign status_aligned = aligned_q;
  assign status_sticky = sticky_q;
  assign status_events = events_q;

endmodule
