// Output register, mute bits of pipe 1 swapped
module mbrc_output (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic [3:0]  mute,
  input  logic        pipe0_valid,
  input  logic [31:0] pipe0_word,
  input  logic        pipe1_valid,
  input  logic [31:0] pipe1_word,
  output logic        out_valid,
  output logic [63:0] out_data
);

  // Drop the output as soon as the enable falls, ahead of the pipes' kill
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= enable & pipe0_valid & pipe1_valid;
    end
  end

  // Zero I, Q and saturation of a muted band; band, marker and trigger pass
  localparam logic [31:0] MUTE_KEEP = 32'h7000_0000;

  logic        muted0;
  logic        muted1;
  logic [31:0] word0;
  logic [31:0] word1;

  assign muted0 = pipe0_word[28] ? mute[1] : mute[0];
  assign muted1 = pipe1_word[28] ? mute[2] : mute[3];
  assign word0 = muted0 ? (pipe0_word & MUTE_KEEP) : pipe0_word;
  assign word1 = muted1 ? (pipe1_word & MUTE_KEEP) : pipe1_word;

  always_ff @(posedge clk) begin
    out_data <= {word1, word0};
  end

endmodule
