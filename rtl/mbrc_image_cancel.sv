// Image canceller
module mbrc_image_cancel (
  input  logic               clk,

  input  logic [47:0]        coefficients,

  input  logic               y_valid,
  input  logic               y_band,
  input  logic signed [13:0] y_i,
  input  logic signed [13:0] y_q,
  input  logic               y_saturated,

  output logic signed [13:0] out_i,
  output logic signed [13:0] out_q,
  output logic               out_saturated
);

  localparam int PRODUCT_WIDTH = 26;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 3;
  localparam int ROUNDED_WIDTH = SUM_WIDTH - 11;

  // Delay the coefficients to the filter output of their sample
  logic [47:0] coefficient_q [2:6];

  always_ff @(posedge clk) begin
    coefficient_q[2] <= coefficients;
    for (int k = 3; k <= 6; k++) begin
      coefficient_q[k] <= coefficient_q[k-1];
    end
  end

  // Keep the latest filter outputs of each band
  logic signed [13:0] last_a_i_q;
  logic signed [13:0] last_a_q_q;
  logic               last_a_saturated_q;
  logic signed [13:0] older_a_i_q;
  logic signed [13:0] older_a_q_q;
  logic signed [13:0] last_b_i_q;
  logic signed [13:0] last_b_q_q;
  logic               last_b_saturated_q;
  logic               band_q;

  always_ff @(posedge clk) begin
    if (y_valid && !y_band) begin
      last_a_i_q <= y_i;
      last_a_q_q <= y_q;
      last_a_saturated_q <= y_saturated;
      older_a_i_q <= last_a_i_q;
      older_a_q_q <= last_a_q_q;
    end
    if (y_valid && y_band) begin
      last_b_i_q <= y_i;
      last_b_q_q <= y_q;
      last_b_saturated_q <= y_saturated;
    end
    band_q <= y_band;
  end

  // Pick the band's own sample and its partner's samples n and n-1; band A
  // runs while band B's sample n is still in the filter output register
  logic signed [13:0] own_i;
  logic signed [13:0] own_q;
  logic               own_saturated;
  logic signed [13:0] partner_i [2];
  logic signed [13:0] partner_q [2];

  always_comb begin
    if (band_q) begin
      own_i = last_b_i_q;
      own_q = last_b_q_q;
      own_saturated = last_b_saturated_q;
      partner_i[0] = last_a_i_q;
      partner_q[0] = last_a_q_q;
      partner_i[1] = older_a_i_q;
      partner_q[1] = older_a_q_q;
    end else begin
      own_i = last_a_i_q;
      own_q = last_a_q_q;
      own_saturated = last_a_saturated_q;
      partner_i[0] = y_i;
      partner_q[0] = y_q;
      partner_i[1] = last_b_i_q;
      partner_q[1] = last_b_q_q;
    end
  end

  // Multipliers: tap t has re at [24t+11:24t] and im at [24t+23:24t+12];
  // the coefficient, known a cycle early, is the operand that the
  // multiplier splits, so the late partner sample only meets the partial
  // product selection
  logic signed [PRODUCT_WIDTH-1:0] re_i [2];
  logic signed [PRODUCT_WIDTH-1:0] im_q [2];
  logic signed [PRODUCT_WIDTH-1:0] im_i [2];
  logic signed [PRODUCT_WIDTH-1:0] re_q [2];

  for (genvar t = 0; t < 2; t++) begin : g_tap
    logic signed [11:0] coefficient_re;
    logic signed [11:0] coefficient_im;

    assign coefficient_re = coefficient_q[6][24*t +: 12];
    assign coefficient_im = coefficient_q[6][24*t+12 +: 12];

    mbrc_mult #(
      .A_WIDTH (14),
      .B_WIDTH (12)
    ) u_mult_re_i (
      .clk     (clk),
      .a       (partner_i[t]),
      .b       (coefficient_re),
      .product (re_i[t])
    );

    mbrc_mult #(
      .A_WIDTH (14),
      .B_WIDTH (12)
    ) u_mult_im_q (
      .clk     (clk),
      .a       (partner_q[t]),
      .b       (coefficient_im),
      .product (im_q[t])
    );

    mbrc_mult #(
      .A_WIDTH (14),
      .B_WIDTH (12)
    ) u_mult_im_i (
      .clk     (clk),
      .a       (partner_i[t]),
      .b       (coefficient_im),
      .product (im_i[t])
    );

    mbrc_mult #(
      .A_WIDTH (14),
      .B_WIDTH (12)
    ) u_mult_re_q (
      .clk     (clk),
      .a       (partner_q[t]),
      .b       (coefficient_re),
      .product (re_q[t])
    );
  end

  // Carry the own sample beside the multipliers
  logic signed [13:0] own_i_q [7:8];
  logic signed [13:0] own_q_q [7:8];
  logic               own_saturated_q [7:8];

  always_ff @(posedge clk) begin
    own_i_q[7] <= own_i;
    own_q_q[7] <= own_q;
    own_saturated_q[7] <= own_saturated;
    own_i_q[8] <= own_i_q[7];
    own_q_q[8] <= own_q_q[7];
    own_saturated_q[8] <= own_saturated_q[7];
  end

  // Subtract the rounded image: y - rnd(P, 11) is (y * 2^11 - P + 1023) >>> 11
  logic signed [SUM_WIDTH-1:0]     sum_i;
  logic signed [SUM_WIDTH-1:0]     sum_q;
  logic signed [ROUNDED_WIDTH-1:0] rounded_i;
  logic signed [ROUNDED_WIDTH-1:0] rounded_q;
  logic                            limit_i;
  logic                            limit_q;

  always_comb begin
    sum_i = SUM_WIDTH'($signed({own_i_q[8], 11'd1023}))
          - SUM_WIDTH'(re_i[0]) - SUM_WIDTH'(im_q[0])
          - SUM_WIDTH'(re_i[1]) - SUM_WIDTH'(im_q[1]);
    sum_q = SUM_WIDTH'($signed({own_q_q[8], 11'd1023}))
          - SUM_WIDTH'(im_i[0]) + SUM_WIDTH'(re_q[0])
          - SUM_WIDTH'(im_i[1]) + SUM_WIDTH'(re_q[1]);
    rounded_i = ROUNDED_WIDTH'(sum_i >>> 11);
    rounded_q = ROUNDED_WIDTH'(sum_q >>> 11);
    limit_i = rounded_i[ROUNDED_WIDTH-1:13] != {(ROUNDED_WIDTH-13){rounded_i[13]}};
    limit_q = rounded_q[ROUNDED_WIDTH-1:13] != {(ROUNDED_WIDTH-13){rounded_q[13]}};
  end

  // Corrected sample register
  logic signed [13:0] out_i_q;
  logic signed [13:0] out_q_q;
  logic               out_saturated_q;

  always_ff @(posedge clk) begin
    if (limit_i) begin
      out_i_q <= rounded_i[ROUNDED_WIDTH-1] ? 14'sh2000 : 14'sh1fff;
    end else begin
      out_i_q <= rounded_i[13:0];
    end
    if (limit_q) begin
      out_q_q <= rounded_q[ROUNDED_WIDTH-1] ? 14'sh2000 : 14'sh1fff;
    end else begin
      out_q_q <= rounded_q[13:0];
    end
    out_saturated_q <= own_saturated_q[8] | limit_i | limit_q;
  end

  assign out_i = out_i_q;
  assign out_q = out_q_q;
  assign out_saturated = out_saturated_q;

endmodule
