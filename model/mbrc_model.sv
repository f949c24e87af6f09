// Mantova-BRC reference model
`timescale 1ns/1ps

package mbrc_model_pkg;

  localparam int BANDS = 4;
  localparam int TAPS = 6;
  localparam int PHASES = 64;
  localparam int ACC_MODULUS = 1 << 17;
  localparam int MAX_DELAY = 256;

  typedef struct {
    int i;
    int q;
    bit marker;
  } sample_t;

  typedef struct {
    int i;
    int q;
    bit band;
    bit marker;
    bit trigger;
    bit saturated;
  } result_t;

  // rounding and limiting
  function automatic longint rnd(longint value, int shift);
    longint half;
    half = longint'(1) <<< (shift - 1);
    return (value + half) >>> shift;
  endfunction

  function automatic bit limits14(longint value);
    return value > 8191 || value < -8192;
  endfunction

  function automatic int sat14(longint value);
    if (value > 8191)
      return 8191;
    if (value < -8192)
      return -8192;
    return int'(value);
  endfunction

  function automatic int sign_extend(int value, int width);
    int field;
    field = value & ((1 << width) - 1);
    if (field >= (1 << (width - 1)))
      field -= 1 << width;
    return field;
  endfunction

  // coefficient word fields
  function automatic int coefficient_field(bit [255:0] word, int low);
    bit [255:0] shifted;
    shifted = word >> low;
    return sign_extend(int'(shifted[11:0]), 12);
  endfunction

  function automatic int fd_tap(bit [255:0] word, int band_b, int tap);
    return coefficient_field(word, 120 * band_b + 12 * tap);
  endfunction

  // image taps: 0 c0_re, 1 c0_im, 2 c1_re, 3 c1_im
  function automatic int image_tap(bit [255:0] word, int band_b, int which);
    return coefficient_field(word, 120 * band_b + 72 + 12 * which);
  endfunction

  function automatic bit [255:0] pack_band_coefficients(bit [255:0] word, int band_b,
                                                        int h [TAPS], int image [4]);
    bit [255:0] result;
    result = word;
    for (int j = 0; j < TAPS; j++)
      for (int b = 0; b < 12; b++)
        result[120 * band_b + 12 * j + b] = h[j][b];
    for (int j = 0; j < 4; j++)
      for (int b = 0; b < 12; b++)
        result[120 * band_b + 72 + 12 * j + b] = image[j][b];
    return result;
  endfunction

  // lane words
  function automatic sample_t lane_sample(bit [39:0] data, bit marker, int index);
    sample_t sample;
    bit [19:0] half;
    half = index == 0 ? data[19:0] : data[39:20];
    sample.i = sign_extend(int'(half[9:0]), 10);
    sample.q = sign_extend(int'(half[19:10]), 10);
    sample.marker = marker && index == 0;
    return sample;
  endfunction

  function automatic bit [39:0] lane_word(int i0, int q0, int i1, int q1);
    bit [39:0] word;
    word[9:0] = i0[9:0];
    word[19:10] = q0[9:0];
    word[29:20] = i1[9:0];
    word[39:30] = q1[9:0];
    return word;
  endfunction

  // output words
  function automatic bit [31:0] pack_result(result_t result);
    bit [31:0] half;
    half[13:0] = result.i[13:0];
    half[27:14] = result.q[13:0];
    half[28] = result.band;
    half[29] = result.marker;
    half[30] = result.trigger;
    half[31] = result.saturated;
    return half;
  endfunction

  function automatic result_t unpack_result(bit [31:0] half);
    result_t result;
    result.i = sign_extend(int'(half[13:0]), 14);
    result.q = sign_extend(int'(half[27:14]), 14);
    result.band = half[28];
    result.marker = half[29];
    result.trigger = half[30];
    result.saturated = half[31];
    return result;
  endfunction

  function automatic string describe_result(bit [31:0] half);
    result_t result;
    result = unpack_result(half);
    return $sformatf("I=%0d Q=%0d band=%0b marker=%0b trigger=%0b sat=%0b",
                     result.i, result.q, result.band, result.marker, result.trigger,
                     result.saturated);
  endfunction

  // settings seen by the stream
  class mbrc_settings;
    int delay [BANDS];
    bit mirror [BANDS];
    int offset [BANDS];
    int increment [BANDS];
    bit [255:0] coefficient [2][PHASES];

    function new();
      reset_registers();
      for (int p = 0; p < 2; p++)
        for (int a = 0; a < PHASES; a++)
          coefficient[p][a] = '0;
    endfunction

    function void reset_registers();
      for (int k = 0; k < BANDS; k++) begin
        delay[k] = 0;
        mirror[k] = k % 2 == 1;
        offset[k] = 0;
        increment[k] = 0;
      end
    endfunction

    function void set_delay(int band, int value);
      value = value & 'h1ff;
      delay[band] = value > MAX_DELAY ? MAX_DELAY : value;
    endfunction

    function void set_increment(int band, int value);
      increment[band] = sign_extend(value, 17);
    endfunction

    function mbrc_settings clone();
      mbrc_settings copy;
      copy = new();
      for (int k = 0; k < BANDS; k++) begin
        copy.delay[k] = delay[k];
        copy.mirror[k] = mirror[k];
        copy.offset[k] = offset[k];
        copy.increment[k] = increment[k];
      end
      for (int p = 0; p < 2; p++)
        for (int a = 0; a < PHASES; a++)
          copy.coefficient[p][a] = coefficient[p][a];
      return copy;
    endfunction
  endclass

  // sample-level model of the four bands from one release on
  class mbrc_model;
    mbrc_settings settings;

    // inputs: aligned samples per band, sample 0 is the alignment sample
    sample_t x [BANDS][$];

    // inputs: writes while running, each used from a sample index on, and triggers
    int delay_change_index [BANDS][$];
    int delay_change_value [BANDS][$];
    int mirror_change_index [BANDS][$];
    int mirror_change_value [BANDS][$];
    int offset_change_index [BANDS][$];
    int offset_change_value [BANDS][$];
    int increment_change_index [BANDS][$];
    int increment_change_value [BANDS][$];
    int trigger_phase [int];

    // results per band and sample index
    int acc [BANDS][$];
    int filter_i [BANDS][$];
    int filter_q [BANDS][$];
    bit filter_limited [BANDS][$];
    result_t out [BANDS][$];
    int range_error_index [BANDS][$];
    int count;

    function new(mbrc_settings settings);
      this.settings = settings;
      count = 0;
    endfunction

    function void clear_results();
      for (int k = 0; k < BANDS; k++) begin
        acc[k].delete();
        filter_i[k].delete();
        filter_q[k].delete();
        filter_limited[k].delete();
        out[k].delete();
        range_error_index[k].delete();
      end
      count = 0;
    endfunction

    function void add_trigger(int index, int phase);
      trigger_phase[index] = phase & 'hffff;
    endfunction

    function void add_delay_change(int band, int index, int value);
      delay_change_index[band].push_back(index);
      delay_change_value[band].push_back(value);
    endfunction

    function int delay_at(int band, int index);
      int value;
      value = settings.delay[band];
      for (int c = 0; c < delay_change_index[band].size(); c++)
        if (index >= delay_change_index[band][c])
          value = delay_change_value[band][c];
      return value;
    endfunction

    function void add_mirror_change(int band, int index, bit value);
      mirror_change_index[band].push_back(index);
      mirror_change_value[band].push_back(value);
    endfunction

    function bit mirror_at(int band, int index);
      bit value;
      value = settings.mirror[band];
      for (int c = 0; c < mirror_change_index[band].size(); c++)
        if (index >= mirror_change_index[band][c])
          value = mirror_change_value[band][c];
      return value;
    endfunction

    function void add_offset_change(int band, int index, int value);
      offset_change_index[band].push_back(index);
      offset_change_value[band].push_back(value & 'hffff);
    endfunction

    function int offset_at(int band, int index);
      int value;
      value = settings.offset[band];
      for (int c = 0; c < offset_change_index[band].size(); c++)
        if (index >= offset_change_index[band][c])
          value = offset_change_value[band][c];
      return value;
    endfunction

    function void add_increment_change(int band, int index, int value);
      increment_change_index[band].push_back(index);
      increment_change_value[band].push_back(sign_extend(value, 17));
    endfunction

    function int increment_at(int band, int index);
      int value;
      value = settings.increment[band];
      for (int c = 0; c < increment_change_index[band].size(); c++)
        if (index >= increment_change_index[band][c])
          value = increment_change_value[band][c];
      return value;
    endfunction

    // samples that can be computed from the inputs given
    function int available();
      int limit;
      limit = x[0].size();
      for (int k = 1; k < BANDS; k++)
        if (x[k].size() < limit)
          limit = x[k].size();
      return limit;
    endfunction

    // delayed input: zero before the release
    function sample_t delayed(int band, int index);
      sample_t zero;
      int source;
      zero.i = 0;
      zero.q = 0;
      zero.marker = 0;
      if (index < 0)
        return zero;
      source = index - delay_at(band, index);
      if (source < 0)
        return zero;
      if (source >= x[band].size())
        $fatal(1, "mbrc_model: band %0d sample %0d needs input %0d of %0d", band, index,
               source, x[band].size());
      return x[band][source];
    endfunction

    function void step();
      int m;
      int phase [BANDS];
      m = count;

      // update the phase accumulators
      for (int k = 0; k < BANDS; k++) begin
        int value;
        if (m == 0)
          value = offset_at(k, m);
        else if (trigger_phase.exists(m))
          value = trigger_phase[m] + offset_at(k, m);
        else begin
          value = acc[k][m - 1] + increment_at(k, m);
          if (value < 0 || value >= ACC_MODULUS) begin
            value = value < 0 ? value + ACC_MODULUS : value - ACC_MODULUS;
            range_error_index[k].push_back(m);
          end
        end
        acc[k].push_back(value);
        phase[k] = (value >> 10) & 'h3f;
      end

      // run the fractional-delay filters
      for (int k = 0; k < BANDS; k++) begin
        bit [255:0] word;
        longint sum_i;
        longint sum_q;
        longint rounded_i;
        longint rounded_q;
        int window;
        word = settings.coefficient[k / 2][phase[k]];
        window = (acc[k][m] >> 16) & 1;
        sum_i = 0;
        sum_q = 0;
        for (int j = 0; j < TAPS; j++) begin
          sample_t tap;
          int h;
          tap = delayed(k, m - window - j);
          h = fd_tap(word, k % 2, j);
          sum_i += longint'(h) * longint'(tap.i);
          sum_q += longint'(h) * longint'(tap.q);
        end
        rounded_i = rnd(sum_i, 7);
        rounded_q = mirror_at(k, m) ? rnd(-sum_q, 7) : rnd(sum_q, 7);
        filter_i[k].push_back(sat14(rounded_i));
        filter_q[k].push_back(sat14(rounded_q));
        filter_limited[k].push_back(limits14(rounded_i) || limits14(rounded_q));
      end

      // cancel the images from the partner bands
      for (int k = 0; k < BANDS; k++) begin
        bit [255:0] word;
        int partner;
        longint z_i;
        longint z_q;
        longint z1_i;
        longint z1_q;
        longint c0_re;
        longint c0_im;
        longint c1_re;
        longint c1_im;
        longint product_i;
        longint product_q;
        longint value_i;
        longint value_q;
        result_t result;
        sample_t marked;
        word = settings.coefficient[k / 2][phase[k]];
        partner = k ^ 1;
        z_i = filter_i[partner][m];
        z_q = filter_q[partner][m];
        z1_i = m > 0 ? filter_i[partner][m - 1] : 0;
        z1_q = m > 0 ? filter_q[partner][m - 1] : 0;
        c0_re = image_tap(word, k % 2, 0);
        c0_im = image_tap(word, k % 2, 1);
        c1_re = image_tap(word, k % 2, 2);
        c1_im = image_tap(word, k % 2, 3);
        product_i = c0_re * z_i + c0_im * z_q + c1_re * z1_i + c1_im * z1_q;
        product_q = c0_im * z_i - c0_re * z_q + c1_im * z1_i - c1_re * z1_q;
        value_i = filter_i[k][m] - rnd(product_i, 11);
        value_q = filter_q[k][m] - rnd(product_q, 11);
        marked = delayed(k, m - 2);
        result.i = sat14(value_i);
        result.q = sat14(value_q);
        result.band = k % 2;
        result.marker = marked.marker;
        result.trigger = m != 0 && trigger_phase.exists(m);
        result.saturated = filter_limited[k][m] || limits14(value_i) || limits14(value_q);
        out[k].push_back(result);
      end
      count++;
    endfunction

    function void run(int samples);
      while (count < samples)
        step();
    endfunction

    // output word of one pipe half, and of both halves in one cycle
    function bit [31:0] half_word(int band, int index);
      return pack_result(out[band][index]);
    endfunction

    function bit [63:0] out_word(int index, int band_b);
      return {half_word(2 + band_b, index), half_word(band_b, index)};
    endfunction

    function bit [3:0] range_errors_between(int first, int last);
      bit [3:0] flags;
      flags = '0;
      for (int k = 0; k < BANDS; k++)
        for (int e = 0; e < range_error_index[k].size(); e++)
          if (range_error_index[k][e] >= first && range_error_index[k][e] <= last)
            flags[k] = 1'b1;
      return flags;
    endfunction
  endclass

endpackage
