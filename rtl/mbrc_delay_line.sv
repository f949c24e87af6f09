// Coarse delay of one band
module mbrc_delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [8:0]  delay,

  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_marker,
  input  logic [39:0] word_data,
  input  logic        kill,

  output logic        out_valid,
  output logic        out_first,
  output logic        out_kill,
  output logic [19:0] s0,
  output logic [19:0] s1,
  output logic        marker0,
  output logic        marker1
);

  logic [8:0]  delay_q;
  logic [7:0]  half_up_q;
  logic [6:0]  wr_addr_q;
  logic [7:0]  count_q;
  logic [2:0]  step_q;
  logic [6:0]  addr_b_q;
  logic        odd_q;
  logic        valid_a_q;
  logic        valid_b_q;
  logic [19:0] pre_s0_q;
  logic [19:0] pre_s1_q;
  logic        pre_m0_q;
  logic        pre_m1_q;
  logic [19:0] prev_s1_q;
  logic        out_valid_q;
  logic        out_first_q;
  logic        out_kill_q;
  logic [19:0] s0_q;
  logic [19:0] s1_q;
  logic        marker0_q;
  logic        marker1_q;
  logic        ram_ce;
  logic [6:0]  ram_addr;
  logic [6:0]  addr_a;
  logic [40:0] ram_word;

  // The top 23 bits of the RAM word are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0] ram_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Register the delay with its rounded-up half
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_q <= 9'd0;
      half_up_q <= 8'd0;
    end else begin
      delay_q <= delay;
      half_up_q <= delay[8:1] + {7'd0, delay[0]};
    end
  end

  // Write each word, then read the two words the next output needs:
  // A gives output sample 0, B output sample 1
  assign addr_a = wr_addr_q - half_up_q[6:0];
  assign ram_ce = word_valid | step_q[0] | step_q[1];

  always_comb begin
    if (word_valid) begin
      ram_addr = wr_addr_q;
    end else if (step_q[0]) begin
      ram_addr = addr_a;
    end else begin
      ram_addr = addr_b_q;
    end
  end

  mbrc_sram_128x64 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (word_valid),
    .addr  (ram_addr),
    .wdata ({23'd0, word_marker, word_data}),
    .rdata (ram_rdata)
  );

  assign ram_word = ram_rdata[40:0];

  // Sequence the slot: write, read A, read B and capture A, capture B
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_q <= 3'd0;
      wr_addr_q <= 7'd0;
      count_q <= 8'd0;
    end else begin
      step_q <= {step_q[1:0], word_valid};
      if (word_valid) begin
        wr_addr_q <= wr_addr_q + 7'd1;
        if (word_first) begin
          count_q <= 8'd1;
        end else if (count_q != 8'd128) begin
          count_q <= count_q + 8'd1;
        end
      end
    end
  end

  // Fix the parity and the words' presence when read A starts, so that
  // samples from before the release never leave as data
  always_ff @(posedge clk) begin
    if (step_q[0]) begin
      addr_b_q <= wr_addr_q - delay_q[7:1];
      odd_q <= delay_q[0];
      valid_a_q <= half_up_q <= count_q;
      valid_b_q <= delay_q[8:1] <= count_q;
    end
  end

  always_ff @(posedge clk) begin
    if (step_q[1]) begin
      pre_s0_q <= valid_a_q ? (odd_q ? ram_word[39:20] : ram_word[19:0]) : 20'd0;
      pre_m0_q <= valid_a_q & ~odd_q & ram_word[40];
    end
    if (step_q[2]) begin
      pre_s1_q <= valid_b_q ? (odd_q ? ram_word[19:0] : ram_word[39:20]) : 20'd0;
      pre_m1_q <= valid_b_q & odd_q & ram_word[40];
    end
  end

  // Pick the output: delays 0 and 1 from the word and the bypass, longer
  // delays from the prefetched samples
  always_ff @(posedge clk) begin
    if (word_valid) begin
      prev_s1_q <= word_data[39:20];
      if (delay_q == 9'd0) begin
        s0_q <= word_data[19:0];
        s1_q <= word_data[39:20];
        marker0_q <= word_marker;
        marker1_q <= 1'b0;
      end else if (delay_q == 9'd1) begin
        s0_q <= word_first ? 20'd0 : prev_s1_q;
        s1_q <= word_data[19:0];
        marker0_q <= 1'b0;
        marker1_q <= word_marker;
      end else begin
        s0_q <= word_first ? 20'd0 : pre_s0_q;
        s1_q <= word_first ? 20'd0 : pre_s1_q;
        marker0_q <= ~word_first & pre_m0_q;
        marker1_q <= ~word_first & pre_m1_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_first_q <= 1'b0;
      out_kill_q <= 1'b1;
    end else begin
      out_valid_q <= word_valid & ~kill;
      out_first_q <= word_valid & word_first;
      out_kill_q <= kill;
    end
  end

  assign out_valid = out_valid_q;
  assign out_first = out_first_q;
  assign out_kill = out_kill_q;
  assign s0 = s0_q;
  assign s1 = s1_q;
  assign marker0 = marker0_q;
  assign marker1 = marker1_q;

endmodule
