// Two-stage signed multiplier
module mbrc_mult #(
  parameter int A_WIDTH = 12,
  parameter int B_WIDTH = 10
) (
  input  logic                              clk,
  input  logic signed [A_WIDTH-1:0]         a,
  input  logic signed [B_WIDTH-1:0]         b,
  output logic signed [A_WIDTH+B_WIDTH-1:0] product
);

  localparam int LOW_WIDTH = B_WIDTH / 2;
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH;

  logic signed [A_WIDTH+LOW_WIDTH:0]    low_q;
  logic signed [A_WIDTH+HIGH_WIDTH-1:0] high_q;
  logic signed [A_WIDTH+B_WIDTH-1:0]    product_q;

  // Split b into halves, one partial product each
  always_ff @(posedge clk) begin
    low_q <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
    high_q <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
  end

  // Add the weighted halves
  always_ff @(posedge clk) begin
    product_q <= $signed({high_q, LOW_WIDTH'(0)}) + (A_WIDTH+B_WIDTH)'(low_q);
  end

  assign product = product_q;

endmodule
