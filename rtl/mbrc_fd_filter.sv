// Fractional-delay filter
module mbrc_fd_filter #(
  parameter int FD_TAPS = 6
) (
  input  logic                    clk,

  input  logic                    shift,
  input  logic                    shift_band,
  input  logic                    shift_first,
  input  logic [19:0]             shift_sample,
  input  logic                    shift_marker,

  input  logic                    band,
  input  logic                    window,
  input  logic                    mirror,

  input  logic [12*FD_TAPS-1:0]   coefficients,

  output logic signed [13:0]      y_i,
  output logic signed [13:0]      y_q,
  output logic                    saturated,
  output logic                    marker
);

  localparam int CENTRE = FD_TAPS / 2 - 1;
  localparam int PRODUCT_WIDTH = 22;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 4;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - 7;

  // Tap lines, one per band
  logic [19:0] tap_q [2][FD_TAPS+1];
  logic        tap_marker_q [2][CENTRE+1];
  logic        band_q;
  logic        window_q;
  logic        mirror_q;

  always_ff @(posedge clk) begin
    if (shift) begin
      tap_q[shift_band][0] <= shift_sample;
      tap_marker_q[shift_band][0] <= shift_marker;
      for (int k = 1; k <= FD_TAPS; k++) begin
        tap_q[shift_band][k] <= shift_first ? '0 : tap_q[shift_band][k-1];
      end
      for (int k = 1; k <= CENTRE; k++) begin
        tap_marker_q[shift_band][k] <= shift_first ? 1'b0 : tap_marker_q[shift_band][k-1];
      end
    end
    band_q <= band;
    window_q <= window;
    mirror_q <= mirror;
  end

  // Multiplier group registers: coefficients and the tap window
  logic signed [11:0] coefficient_q [FD_TAPS];
  logic signed [9:0]  sample_i_q [FD_TAPS];
  logic signed [9:0]  sample_q_q [FD_TAPS];
  logic [3:1]         negate_q;
  logic [4:2]         marker_q;

  always_ff @(posedge clk) begin
    for (int j = 0; j < FD_TAPS; j++) begin
      coefficient_q[j] <= coefficients[12*j +: 12];
      sample_i_q[j] <= window_q ? tap_q[band_q][j+1][9:0] : tap_q[band_q][j][9:0];
      sample_q_q[j] <= window_q ? tap_q[band_q][j+1][19:10] : tap_q[band_q][j][19:10];
    end
    negate_q[1] <= mirror_q;
    negate_q[3:2] <= negate_q[2:1];
    marker_q[2] <= tap_marker_q[band_q][CENTRE];
    marker_q[4:3] <= marker_q[3:2];
  end

  // Multipliers
  logic signed [PRODUCT_WIDTH-1:0] product_i [FD_TAPS];
  logic signed [PRODUCT_WIDTH-1:0] product_q [FD_TAPS];

  for (genvar j = 0; j < FD_TAPS; j++) begin : g_tap
    mbrc_mult #(
      .A_WIDTH (12),
      .B_WIDTH (10)
    ) u_mult_i (
      .clk     (clk),
      .a       (coefficient_q[j]),
      .b       (sample_i_q[j]),
      .product (product_i[j])
    );

    mbrc_mult #(
      .A_WIDTH (12),
      .B_WIDTH (10)
    ) u_mult_q (
      .clk     (clk),
      .a       (coefficient_q[j]),
      .b       (sample_q_q[j]),
      .product (product_q[j])
    );
  end

  // Sum, round and saturate; a mirrored band sums the inverted products
  // plus FD_TAPS, which is the negated sum without a carry chain of its own
  logic signed [SUM_WIDTH-1:0]     sum_i;
  logic signed [SUM_WIDTH-1:0]     sum_q;
  logic signed [ROUNDED_WIDTH-1:0] rounded_i;
  logic signed [ROUNDED_WIDTH-1:0] rounded_q;
  logic                            limit_i;
  logic                            limit_q;

  always_comb begin
    sum_i = SUM_WIDTH'(64);
    sum_q = negate_q[3] ? SUM_WIDTH'(64 + FD_TAPS) : SUM_WIDTH'(64);
    for (int j = 0; j < FD_TAPS; j++) begin
      sum_i = sum_i + SUM_WIDTH'(product_i[j]);
      sum_q = sum_q + (SUM_WIDTH'(product_q[j]) ^ {SUM_WIDTH{negate_q[3]}});
    end
    rounded_i = sum_i[SUM_WIDTH-1:7];
    rounded_q = sum_q[SUM_WIDTH-1:7];
    limit_i = rounded_i[ROUNDED_WIDTH-1:13] != {(ROUNDED_WIDTH-13){rounded_i[13]}};
    limit_q = rounded_q[ROUNDED_WIDTH-1:13] != {(ROUNDED_WIDTH-13){rounded_q[13]}};
  end

  // Filter output register
  logic signed [13:0] y_i_q;
  logic signed [13:0] y_q_q;
  logic               saturated_q;
  logic               marker_out_q;

  always_ff @(posedge clk) begin
    if (limit_i) begin
      y_i_q <= rounded_i[ROUNDED_WIDTH-1] ? 14'sh2000 : 14'sh1fff;
    end else begin
      y_i_q <= rounded_i[13:0];
    end
    if (limit_q) begin
      y_q_q <= rounded_q[ROUNDED_WIDTH-1] ? 14'sh2000 : 14'sh1fff;
    end else begin
      y_q_q <= rounded_q[13:0];
    end
    saturated_q <= limit_i | limit_q;
    marker_out_q <= marker_q[4];
  end

  assign y_i = y_i_q;
  assign y_q = y_q_q;
  assign saturated = saturated_q;
  assign marker = marker_out_q;

endmodule
