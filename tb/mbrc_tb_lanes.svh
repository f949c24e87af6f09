// Mantova-BRC testbench: lanes, lane clocks and resets

  localparam int MARKER_PERIOD = 32;

  // Each lane's rx_clk runs at exactly four core periods with its own phase, given in core
  // periods, chosen off the core grid so that the lanes look asynchronous to the core.
  real lane_phase [4] = '{0.37, 1.62, 2.81, 3.46};

  // per lane state; a slot is one rx_clk period, counted whether or not the clock runs
  int lane_slot [4] = '{-1, -1, -1, -1};
  int lane_skew [4] = '{0, 0, 0, 0};
  int lane_last_word [4] = '{-1, -1, -1, -1};
  int lane_mute_until [4] = '{-1, -1, -1, -1};
  int lane_word [4] = '{-1, -1, -1, -1};
  bit [3:0] rx_running = 4'hF;
  real lane_period [4] = '{4.0, 4.0, 4.0, 4.0};

  // when each lane took the words of each marker and the word after it
  realtime marker_write_time [4][int];

  // Hash and generator of the stimulus, the same in every simulator. They sit in a class so
  // that the simulator builds them once instead of copying them into every caller.
  class stimulus;
    static bit [31:0] seed = 1;
    static bit [31:0] state = 0;

    static function bit [31:0] mix(bit [31:0] value);
      value ^= value >> 16;
      value *= 32'h7FEB352D;
      value ^= value >> 15;
      value *= 32'h846CA68B;
      value ^= value >> 16;
      return value;
    endfunction

    static function bit [31:0] next();
      state += 32'h9E3779B9;
      return mix(state ^ seed);
    endfunction

    static function int range(int low, int high);
      return low + int'(next() % (high - low + 1));
    endfunction

    // source data: a pure function of lane and word index
    static function bit [39:0] word(int lane, int index);
      bit [31:0] low;
      bit [31:0] high;
      low = mix(index * 8 + lane + seed * 32'h01000193);
      high = mix(low ^ 32'h5BD1E995);
      return {high[7:0], low};
    endfunction

    static function bit marker(int index);
      return index >= 0 && index % MARKER_PERIOD == 0;
    endfunction

    // aligned sample n of a band for an alignment on a marker word
    static function sample_t sample(int band, int marker_word, int n);
      return lane_sample(word(band, marker_word + n / 2), marker(marker_word + n / 2), n % 2);
    endfunction
  endclass

  function automatic bit [31:0] tb_random();
    return stimulus::next();
  endfunction

  function automatic int random_range(int low, int high);
    return stimulus::range(low, high);
  endfunction

  // word index that the source is sending now
  function automatic int source_now();
    return lane_slot[0] - lane_skew[0];
  endfunction

  // Drive the word for the lane's next rising edge. A lane whose skew grew pauses, one whose
  // skew shrank or that is muted loses words. Words are also sent during rx reset, which the
  // block must ignore, and idle cycles carry noise and stray markers.
  task automatic drive_lane(int k);
    int slot;
    int word;
    slot = lane_slot[k] + 1;
    word = slot - lane_skew[k];
    lane_word[k] = -1;
    if (slot < lane_mute_until[k] || word <= lane_last_word[k] || word < 0) begin
      lane_valid[k] = 0;
      lane_data[k] = {tb_random(), tb_random()};
      lane_marker[k] = tb_random() % 4 == 0;
    end else begin
      lane_valid[k] = 1;
      lane_data[k] = stimulus::word(k, word);
      lane_marker[k] = stimulus::marker(word);
      lane_last_word[k] = word;
      lane_word[k] = word;
    end
  endtask

  task automatic run_lane(int k);
    #(lane_phase[k] * period_ns);
    forever begin
      lane_slot[k]++;
      if (rx_running[k]) begin
        rx_clk[k] = 1;
        if (lane_valid[k] && lane_word[k] >= 0 && lane_word[k] % MARKER_PERIOD <= 1)
          marker_write_time[k][lane_word[k]] = $realtime;
      end
      #(lane_period[k] / 2.0 * period_ns);
      rx_clk[k] = 0;
      drive_lane(k);
      #(lane_period[k] / 2.0 * period_ns);
    end
  endtask

  task automatic start_lanes();
    for (int k = 0; k < 4; k++)
      lane_data[k] = '0;
    fork
      run_lane(0);
      run_lane(1);
      run_lane(2);
      run_lane(3);
    join_none
  endtask

  // wait for a number of source words
  task automatic wait_words(int words);
    int target;
    target = lane_slot[0] + words;
    while (lane_slot[0] < target)
      @(negedge core_clk);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles)
      @(negedge core_clk);
  endtask

  // wait until lane k has taken a word at a rising edge of its clock
  task automatic wait_word_taken(int k, int word, output realtime taken);
    while (lane_last_word[k] < word)
      @(negedge core_clk);
    @(posedge rx_clk[k]);
    taken = $realtime;
  endtask

  // Wait until the source has just sent a marker on lane 0, plus a number of words.
  task automatic wait_after_marker(int words);
    while (source_now() % MARKER_PERIOD != words)
      @(negedge core_clk);
  endtask

  // lane disturbances
  task automatic lane_pause(int k, int words);
    lane_skew[k] += words;
  endtask

  task automatic lane_slip(int k, int words);
    lane_skew[k] -= words;
  endtask

  task automatic lane_mute(int k, int words);
    lane_mute_until[k] = lane_slot[k] + 1 + words;
  endtask

  task automatic stop_rx_clock(int k);
    rx_running[k] = 0;
  endtask

  task automatic restart_rx_clock(int k);
    rx_running[k] = 1;
  endtask

  // Run a lane fast until the stream stops for the overflow, then pause it for the words
  // that it ran ahead. Left ahead, the lane would look a whole marker period early to the
  // next search, which no block can tell from an aligned lane.
  task automatic lane_burst(int k, real period, int most);
    lane_period[k] = period;
    while (lane_slot[k] - lane_slot[0] < most && out_valid === 1)
      @(negedge core_clk);
    lane_period[k] = 4.0;
    lane_skew[k] += lane_slot[k] - lane_slot[0];
    note($sformatf("lane %0d ran %0d words ahead", k, lane_slot[k] - lane_slot[0]));
  endtask

  // all lanes pause together, so the stream pauses without losing alignment
  task automatic source_pause(int words);
    for (int k = 0; k < 4; k++)
      lane_skew[k] += words;
  endtask

  // resets: asserted at any time, released between clock edges
  longint core_reset_fell = 0;
  longint axi_reset_fell = 0;
  realtime core_reset_fell_time = 0;
  realtime axi_reset_fell_time = 0;

  bit started = 0;

  // Judge the outputs only once the first reset has had a few cycles to act.
  task automatic reset_all();
    core_rst_n = 0;
    axi_rst_n = 0;
    rx_rst_n = '0;
    core_reset_fell = cycle;
    axi_reset_fell = cycle;
    core_reset_fell_time = $realtime + 4.0 * period_ns;
    axi_reset_fell_time = core_reset_fell_time;
    wait_cycles(12);
    started = 1;
    arm_buffer_log();
    rx_rst_n = 4'hF;
    axi_tick();
    axi_rst_n = 1;
    core_rst_n = 1;
    shadow.reset_registers();
    enabled = 0;
    wait_cycles(8);
  endtask

  // A reset acts no later than the 4th rising edge of its clock after the input falls, and
  // the logic leaves it on the 4th or 5th edge after the input rises. Earlier action is
  // allowed, so only the outputs from the 4th edge on are judged. A pulse shorter than a
  // cycle still holds the state after the 4th edge in reset.
  longint core_reset_rose = 0;
  longint axi_reset_rose = 0;

  always @(posedge core_rst_n)
    core_reset_rose = cycle;

  always @(posedge axi_rst_n)
    axi_reset_rose = cycle;

  function automatic bit reset_acting(bit reset_n, longint edges_after_fall,
                                      longint edges_after_rise);
    if (edges_after_fall < 4)
      return 0;
    return !reset_n || edges_after_rise <= 3 || edges_after_fall == 4;
  endfunction

  function automatic longint axi_edges_since(longint mark);
    return (cycle + 1) / 2 - (mark + 1) / 2;
  endfunction

  function automatic bit core_reset_acting();
    return $realtime > core_reset_fell_time &&
           reset_acting(core_rst_n, cycle - core_reset_fell, cycle - core_reset_rose);
  endfunction

  function automatic bit axi_reset_acting();
    return $realtime > axi_reset_fell_time &&
           reset_acting(axi_rst_n, axi_edges_since(axi_reset_fell),
                        axi_edges_since(axi_reset_rose));
  endfunction

  function automatic void assert_core_reset();
    core_rst_n = 0;
    core_reset_fell = cycle;
    core_reset_fell_time = $realtime;
    reset_began();
  endfunction

  function automatic void assert_axi_reset();
    axi_rst_n = 0;
    axi_reset_fell = cycle;
    axi_reset_fell_time = $realtime;
  endfunction

  task automatic pulse_core_reset(real width_ns);
    #(0.3 * period_ns);
    assert_core_reset();
    #(width_ns);
    core_rst_n = 1;
  endtask

  // a pulse between two rx_clk edges, a fraction of the lane period wide
  task automatic pulse_rx_reset_short(int k, real fraction);
    @(negedge rx_clk[k]);
    #(0.1 * lane_period[k] * period_ns);
    rx_rst_n[k] = 0;
    #(fraction * lane_period[k] * period_ns);
    rx_rst_n[k] = 1;
  endtask

  task automatic pulse_rx_reset(int k, int slots);
    @(negedge rx_clk[k]);
    rx_rst_n[k] = 0;
    repeat (slots)
      @(negedge rx_clk[k]);
    rx_rst_n[k] = 1;
  endtask
