// Pair pipe
module mbrc_pipe #(
  parameter int FD_TAPS = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_kill,
  input  logic [19:0]  a_sample0,
  input  logic [19:0]  a_sample1,
  input  logic         a_marker0,
  input  logic         a_marker1,
  input  logic [19:0]  b_sample0,
  input  logic [19:0]  b_sample1,
  input  logic         b_marker0,
  input  logic         b_marker1,

  input  logic [1:0]   mirror,
  input  logic [15:0]  offset_a,
  input  logic [15:0]  offset_b,
  input  logic [16:0]  increment_a,
  input  logic [16:0]  increment_b,

  input  logic         trig_pending,
  input  logic [15:0]  trig_phase,
  output logic         trig_taken,

  input  logic         coef_valid,
  input  logic         coef_write,
  input  logic [5:0]   coef_addr,
  input  logic [255:0] coef_staging,
  output logic [255:0] coef_rdata,

  input  logic [1:0]   range_clear,
  output logic [1:0]   range_error,

  output logic         out_valid,
  output logic [31:0]  out_word
);

  localparam int CENTRE = FD_TAPS / 2 - 1;
  localparam int BAND_BITS = 120;
  localparam int IMAGE_LSB = 12 * 6;

  // Stage numbers count edges from the entry edge of a sample (stage 0)
  localparam int LAST = 9;

  // Register the configuration where it arrives
  logic [1:0]  mirror_q;
  logic [15:0] offset_a_q;
  logic [15:0] offset_b_q;
  logic [16:0] increment_a_q;
  logic [16:0] increment_b_q;

  always_ff @(posedge clk) begin
    mirror_q <= mirror;
    offset_a_q <= offset_a;
    offset_b_q <= offset_b;
    increment_a_q <= increment_a;
    increment_b_q <= increment_b;
  end

  // Register the coefficient command where it arrives
  logic       command_q;
  logic       command_write_q;
  logic [5:0] command_addr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_q <= 1'b0;
    end else begin
      command_q <= coef_valid;
    end
  end

  always_ff @(posedge clk) begin
    command_write_q <= coef_write;
    command_addr_q <= coef_addr;
  end

  // Entry slots of a word: A0 at the edge after in_valid, then B0, A1, B1
  logic [2:0] slot_q;
  logic       entry_a0;
  logic       entry_b0;
  logic       entry_a1;
  logic       entry_b1;
  logic       entry_a;
  logic       entry_b;
  logic       entry;

  assign entry_a0 = in_valid & ~in_kill;
  assign entry_b0 = slot_q[0] & ~in_kill;
  assign entry_a1 = slot_q[1] & ~in_kill;
  assign entry_b1 = slot_q[2] & ~in_kill;
  assign entry_a = entry_a0 | entry_a1;
  assign entry_b = entry_b0 | entry_b1;
  assign entry = entry_a | entry_b;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q <= '0;
    end else begin
      slot_q <= {entry_a1, entry_b0, entry_a0};
    end
  end

  // Count band-A samples since the release, up to the filter's centre
  logic [1:0] count_q;
  logic       word_first_q;
  logic       first_a;
  logic       first_b;
  logic       shown_a;
  logic       shown_b_q;

  assign first_a = entry_a0 & in_first;
  assign first_b = entry_b0 & word_first_q;
  assign shown_a = ~first_a & (count_q == 2'(CENTRE));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
      word_first_q <= 1'b0;
      shown_b_q <= 1'b0;
    end else begin
      if (entry_a0) begin
        word_first_q <= in_first;
      end
      if (entry_a) begin
        shown_b_q <= shown_a;
        if (first_a) begin
          count_q <= 2'd1;
        end else if (count_q != 2'(CENTRE)) begin
          count_q <= count_q + 2'd1;
        end
      end
    end
  end

  // Take a pending trigger at a shown band-A entry, and apply it to band B
  // of the same index at the next edge
  logic        trigger_a;
  logic        trigger_b_q;
  logic        taken_q;
  logic [16:0] trigger_sum_a;
  logic [16:0] trigger_sum_b_q;

  assign trigger_a = trig_pending & entry_a & shown_a;
  assign trigger_sum_a = {1'b0, trig_phase} + {1'b0, offset_a_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_b_q <= 1'b0;
      taken_q <= 1'b0;
    end else begin
      if (entry_a) begin
        trigger_b_q <= trigger_a;
      end
      taken_q <= trigger_a;
    end
  end

  // Band B enters exactly one edge after band A, so a sum taken at every
  // edge holds the phase of band A's entry when band B needs it
  always_ff @(posedge clk) begin
    trigger_sum_b_q <= {1'b0, trig_phase} + {1'b0, offset_b_q};
  end

  // The trigger unit expects the take one cycle after the entry edge
  assign trig_taken = taken_q;

  // Phase accumulators; the step is prepared between entries of a band
  logic [16:0] acc_a_q;
  logic [16:0] acc_b_q;
  logic [17:0] step_a;
  logic [17:0] step_b;
  logic [16:0] step_a_q;
  logic [16:0] step_b_q;
  logic        wrap_a_q;
  logic        wrap_b_q;
  logic [16:0] acc_a_next;
  logic [16:0] acc_b_next;
  logic [5:0]  phase_next;

  assign step_a = {1'b0, acc_a_q} + {increment_a_q[16], increment_a_q};
  assign step_b = {1'b0, acc_b_q} + {increment_b_q[16], increment_b_q};

  always_ff @(posedge clk) begin
    step_a_q <= step_a[16:0];
    step_b_q <= step_b[16:0];
    wrap_a_q <= step_a[17];
    wrap_b_q <= step_b[17];
  end

  // Select without the valid and kill strobes, which only gate the loads,
  // to keep the long wires from the delay line and the trigger capture off
  // the RAM address path; in_first comes only with a word, so it can not
  // meet a band-A sample 1 entry
  always_comb begin
    if (in_first) begin
      acc_a_next = {1'b0, offset_a_q};
    end else if (trig_pending && count_q == 2'(CENTRE)) begin
      acc_a_next = trigger_sum_a;
    end else begin
      acc_a_next = step_a_q;
    end
    if (word_first_q && slot_q[0]) begin
      acc_b_next = {1'b0, offset_b_q};
    end else if (trigger_b_q) begin
      acc_b_next = trigger_sum_b_q;
    end else begin
      acc_b_next = step_b_q;
    end
    phase_next = (slot_q[0] | slot_q[2]) ? acc_b_next[15:10] : acc_a_next[15:10];
  end

  always_ff @(posedge clk) begin
    if (entry_a) begin
      acc_a_q <= acc_a_next;
    end
    if (entry_b) begin
      acc_b_q <= acc_b_next;
    end
  end

  // Sticky range errors
  logic [1:0] range_error_q;
  logic [1:0] range_set;

  assign range_set[0] = entry_a & ~first_a & ~trigger_a & wrap_a_q;
  assign range_set[1] = entry_b & ~first_b & ~trigger_b_q & wrap_b_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      range_error_q <= '0;
    end else begin
      range_error_q <= (range_error_q & ~range_clear) | range_set;
    end
  end

  assign range_error = range_error_q;

  // Coefficient RAM: a command has the port, else the entering band's phase
  logic         ram_enable;
  logic         ram_write;
  logic [5:0]   ram_address;
  logic [255:0] ram_data;

  assign ram_enable = command_q | entry;
  assign ram_write = command_q & command_write_q;
  assign ram_address = command_q ? command_addr_q : phase_next;

  mbrc_sram_64x256 u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (coef_staging),
    .read_data  (ram_data)
  );

  assign coef_rdata = ram_data;

  // Sample control through the stages
  logic [LAST:0] valid_q;
  logic [LAST:0] band_q;
  logic [LAST:0] trigger_q;
  logic [LAST:0] shown_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= {valid_q[LAST-1:0] & {LAST{~in_kill}}, entry};
    end
  end

  always_ff @(posedge clk) begin
    band_q <= {band_q[LAST-1:0], entry_b};
    trigger_q <= {trigger_q[LAST-1:0], entry_b ? trigger_b_q : trigger_a};
    shown_q <= {shown_q[LAST-1:0], entry_b ? shown_b_q : shown_a};
  end

  // Clock the datapath only while samples move through it
  logic activity;
  logic datapath_clk;

  assign activity = in_valid | (|slot_q) | (|valid_q[LAST-1:0]);

  mbrc_clock_gate u_gate (
    .clk       (clk),
    .enable    (activity),
    .scan_en   (scan_en),
    .gated_clk (datapath_clk)
  );

  // Pick the entering sample; the delay lines hold their word until the
  // next one, which comes four cycles later at the earliest
  logic [19:0] entry_sample;
  logic        entry_marker;

  always_comb begin
    if (slot_q[0]) begin
      entry_sample = b_sample0;
      entry_marker = b_marker0;
    end else if (slot_q[1]) begin
      entry_sample = a_sample1;
      entry_marker = a_marker1;
    end else if (slot_q[2]) begin
      entry_sample = b_sample1;
      entry_marker = b_marker1;
    end else begin
      entry_sample = a_sample0;
      entry_marker = a_marker0;
    end
  end

  // Capture the entering band's coefficients at the RAM pins
  logic [12*FD_TAPS-1:0] filter_coefficient_q;
  logic [47:0]           image_coefficient_q;

  always_ff @(posedge datapath_clk) begin
    if (band_q[0]) begin
      filter_coefficient_q <= ram_data[BAND_BITS +: 12*FD_TAPS];
      image_coefficient_q <= ram_data[BAND_BITS+IMAGE_LSB +: 48];
    end else begin
      filter_coefficient_q <= ram_data[0 +: 12*FD_TAPS];
      image_coefficient_q <= ram_data[IMAGE_LSB +: 48];
    end
  end

  // Fractional-delay filter
  logic               window;
  logic signed [13:0] filter_i;
  logic signed [13:0] filter_q;
  logic               filter_saturated;
  logic               filter_marker;

  assign window = band_q[0] ? acc_b_q[16] : acc_a_q[16];

  mbrc_fd_filter #(
    .FD_TAPS (FD_TAPS)
  ) u_fd (
    .clk          (datapath_clk),
    .shift        (entry),
    .shift_band   (entry_b),
    .shift_first  (first_a | first_b),
    .shift_sample (entry_sample),
    .shift_marker (entry_marker),
    .band         (band_q[0]),
    .window       (window),
    .mirror       (mirror_q[band_q[0]]),
    .coefficients (filter_coefficient_q),
    .y_i          (filter_i),
    .y_q          (filter_q),
    .saturated    (filter_saturated),
    .marker       (filter_marker)
  );

  // Image canceller
  logic signed [13:0] image_i;
  logic signed [13:0] image_q;
  logic               image_saturated;

  mbrc_image_cancel u_image (
    .clk           (datapath_clk),
    .coefficients  (image_coefficient_q),
    .y_valid       (valid_q[5]),
    .y_band        (band_q[5]),
    .y_i           (filter_i),
    .y_q           (filter_q),
    .y_saturated   (filter_saturated),
    .out_i         (image_i),
    .out_q         (image_q),
    .out_saturated (image_saturated)
  );

  // Carry the marker from the filter output to the output word
  logic [LAST:6] marker_q;

  always_ff @(posedge datapath_clk) begin
    marker_q <= {marker_q[LAST-1:6], filter_marker};
  end

  // Output word
  assign out_valid = valid_q[LAST] & shown_q[LAST];
  assign out_word = {image_saturated, trigger_q[LAST], marker_q[LAST], band_q[LAST], image_q, image_i};

endmodule
