// Output register, one cycle late
module mbrc_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        pipe0_valid,
  input  logic [31:0] pipe0_word,
  input  logic        pipe1_valid,
  input  logic [31:0] pipe1_word,
  output logic        out_valid,
  output logic [63:0] out_data
);

  logic        late_valid;
  logic [63:0] late_data;

  // extra stage ahead of the output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= enable & pipe0_valid & pipe1_valid;
    end
  end

  always_ff @(posedge clk) begin
    late_data <= {pipe1_word, pipe0_word};
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= enable & late_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_data <= late_data;
  end

endmodule
