// Lane receiver, write side of the elastic buffer
module mbrc_lane_rx (
  input  logic        rx_clk,
  input  logic        rx_arst_n,
  input  logic        core_arst_n,

  input  logic [39:0] lane_data,
  input  logic        lane_valid,
  input  logic        lane_marker,

  input  logic [5:0]  rd_gray_sync,
  input  logic        flush_req_sync,

  output logic        rf_wen,
  output logic [4:0]  rf_waddr,
  output logic [40:0] rf_wdata,
  output logic [5:0]  wr_gray,
  output logic        held,
  output logic        overflow_toggle
);

  logic       rst_n;
  logic [5:0] wr_ptr_q;
  logic [5:0] wr_ptr_next;
  logic [5:0] wr_gray_q;
  logic       held_q;
  logic       rd_zero_q;
  logic       overflow_q;
  logic       full;
  logic       write;

  // Reset from either port reset, so a core reset also empties the write side
  mbrc_reset_sync u_reset_sync (
    .clk    (rx_clk),
    .arst_n (rx_arst_n & core_arst_n),
    .rst_n  (rst_n)
  );

  // Compare Gray pointers for full, ignored after a flush until the read
  // pointer has been seen at 0, because until then it may be stale
  assign full = rd_zero_q & (wr_gray_q == {~rd_gray_sync[5:4], rd_gray_sync[3:0]});

  // Write the port word straight into the register file
  assign write = lane_valid & rst_n & ~held_q & ~full;
  assign wr_ptr_next = wr_ptr_q + 6'd1;

  assign rf_wen = write;
  assign rf_waddr = wr_ptr_q[4:0];
  assign rf_wdata = {lane_marker, lane_data};

  // Hold the pointer at 0 while the core asks for a flush. The hold follows
  // the request also in reset, so that the handshake can finish before the
  // write side leaves reset.
  always_ff @(posedge rx_clk) begin
    held_q <= flush_req_sync;
  end

  // Note the read pointer at 0 after each hold
  always_ff @(posedge rx_clk) begin
    if (!rst_n | held_q) begin
      rd_zero_q <= 1'b0;
    end else if (rd_gray_sync == 6'd0) begin
      rd_zero_q <= 1'b1;
    end
  end

  // Advance binary and Gray write pointers together
  always_ff @(posedge rx_clk) begin
    if (!rst_n) begin
      wr_ptr_q <= 6'd0;
      wr_gray_q <= 6'd0;
    end else if (held_q | flush_req_sync) begin
      wr_ptr_q <= 6'd0;
      wr_gray_q <= 6'd0;
    end else if (write) begin
      wr_ptr_q <= wr_ptr_next;
      wr_gray_q <= wr_ptr_next ^ (wr_ptr_next >> 1);
    end
  end

  // Toggle on every lost word
  always_ff @(posedge rx_clk) begin
    if (!rst_n) begin
      overflow_q <= 1'b0;
    end else if (lane_valid & ~held_q & full) begin
      overflow_q <= ~overflow_q;
    end
  end

  assign wr_gray = wr_gray_q;
  assign held = held_q;
  assign overflow_toggle = overflow_q;

  // Check one-bit Gray steps; the pointer returns to 0 only while held or in
  // reset, and the step out of reset compares with a value the reset cleared
  assert property (@(posedge rx_clk) disable iff (!rst_n)
    held_q || !$past(rst_n) || $onehot0(wr_gray_q ^ $past(wr_gray_q)));
  assert property (@(posedge rx_clk) disable iff (!rst_n)
    held_q |-> wr_gray_q == 6'd0);

endmodule
