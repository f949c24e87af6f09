// Reset synchronizer
module mbrc_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst_n
);

  logic [1:0] catch_q;

  // Catch the reset pulse asynchronously, release on the clock
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      catch_q <= 2'b00;
    end else begin
      catch_q <= {catch_q[0], 1'b1};
    end
  end

  // Pass through two plain flops so that no synchronous logic sees the
  // asynchronous assertion edge directly
  mbrc_sync u_sync (
    .clk (clk),
    .d   (catch_q[1]),
    .q   (rst_n)
  );

endmodule
