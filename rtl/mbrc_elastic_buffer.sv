// Elastic buffer, read side and crossings
module mbrc_elastic_buffer (
  input  logic        rx_clk,
  input  logic        rx_arst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        rf_wen,
  input  logic [4:0]  rf_waddr,
  input  logic [40:0] rf_wdata,
  input  logic [5:0]  wr_gray,
  input  logic        held,
  input  logic        overflow_toggle,
  output logic [5:0]  rd_gray_sync,
  output logic        flush_req_sync,

  input  logic        flush,
  input  logic        read,
  input  logic        pop,
  output logic        ready,
  output logic        has_word,
  output logic        has_two,
  output logic        level13,
  output logic [40:0] rdata,
  output logic        overflow_event,
  output logic        lane_reset_event
);

  // The request is a state bit of its own, so that it leaves a register
  typedef enum logic [2:0] {
    FLUSH_QUIET = 3'b000,
    FLUSH_DROP  = 3'b001,
    LANE_READY  = 3'b010,
    FLUSH_REQ   = 3'b100
  } lane_state_t;

  lane_state_t state_q;
  lane_state_t state_next;
  logic        lane_rst_n;
  logic        lane_reset;
  logic        lane_reset_q;
  logic [5:0]  wr_gray_core;
  logic        held_core;
  logic        overflow_core;
  logic        overflow_seen_q;
  logic [5:0]  wr_ptr_core;
  logic [5:0]  rd_ptr_q;
  logic [5:0]  rd_ptr_next;
  logic [5:0]  rd_ptr_after;
  logic [5:0]  rd_gray_q;
  logic [5:0]  rd_gray_next_q;
  logic [5:0]  level;
  logic        level13_q;
  logic        flush_req;

  // The top five bits of the macro are spare
  /* verilator lint_off UNUSEDSIGNAL */
  logic [45:0] rf_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Register file, write on rx_clk and read on core_clk
  mbrc_rf_32x46 u_rf (
    .wclk  (rx_clk),
    .wen   (rf_wen),
    .waddr (rf_waddr),
    .wdata ({5'd0, rf_wdata}),
    .wmask ({5'd0, {41{1'b1}}}),
    .rclk  (core_clk),
    .ren   (read),
    .raddr (rd_ptr_q[4:0]),
    .rdata (rf_rdata)
  );

  assign rdata = rf_rdata[40:0];

  // Synchronize the read pointer and flush request into rx_clk
  mbrc_sync #(
    .WIDTH (6)
  ) u_rd_sync (
    .clk (rx_clk),
    .d   (rd_gray_q),
    .q   (rd_gray_sync)
  );

  mbrc_sync u_req_sync (
    .clk (rx_clk),
    .d   (flush_req),
    .q   (flush_req_sync)
  );

  // Synchronize the write pointer, hold and overflow into core_clk
  mbrc_sync #(
    .WIDTH (6)
  ) u_wr_sync (
    .clk (core_clk),
    .d   (wr_gray),
    .q   (wr_gray_core)
  );

  mbrc_sync u_held_sync (
    .clk (core_clk),
    .d   (held),
    .q   (held_core)
  );

  mbrc_sync u_overflow_sync (
    .clk (core_clk),
    .d   (overflow_toggle),
    .q   (overflow_core)
  );

  // Catch a lane reset in the core domain
  mbrc_reset_sync u_lane_reset_sync (
    .clk    (core_clk),
    .arst_n (rx_arst_n),
    .rst_n  (lane_rst_n)
  );

  assign lane_reset = ~lane_rst_n;

  // Report each entry into lane reset once; a reset already under way when
  // the core leaves its own reset is not reported
  always_ff @(posedge core_clk) begin
    lane_reset_q <= lane_reset;
  end

  assign lane_reset_event = lane_reset & ~lane_reset_q;

  // Run the flush handshake: see the write side free, request, see it held
  // at 0, clear the read pointer, drop the request, see it leave. A new
  // request waits for the last hold to fall, so that no stale hold is taken
  // for an answer. A flush during a request needs no new one.
  always_comb begin
    state_next = state_q;
    if (flush | lane_reset_event) begin
      if (state_q != FLUSH_REQ) begin
        state_next = FLUSH_QUIET;
      end
    end else if (state_q == FLUSH_QUIET) begin
      if (!held_core) begin
        state_next = FLUSH_REQ;
      end
    end else if (state_q == FLUSH_REQ) begin
      if (held_core) begin
        state_next = FLUSH_DROP;
      end
    end else if (state_q == FLUSH_DROP) begin
      if (!held_core & !lane_reset) begin
        state_next = LANE_READY;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      state_q <= FLUSH_QUIET;
    end else begin
      state_q <= state_next;
    end
  end

  assign flush_req = state_q[2];

  assign ready = state_q == LANE_READY & ~flush & ~lane_reset;

  // Advance binary and Gray read pointers together
  assign rd_ptr_next = rd_ptr_q + 6'd1;
  assign rd_ptr_after = rd_ptr_q + 6'd2;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      rd_ptr_q <= 6'd0;
      rd_gray_q <= 6'd0;
      rd_gray_next_q <= 6'd1;
    end else if (state_q == FLUSH_REQ & held_core) begin
      rd_ptr_q <= 6'd0;
      rd_gray_q <= 6'd0;
      rd_gray_next_q <= 6'd1;
    end else if (pop) begin
      rd_ptr_q <= rd_ptr_next;
      rd_gray_q <= rd_gray_next_q;
      rd_gray_next_q <= rd_ptr_after ^ (rd_ptr_after >> 1);
    end
  end

  // Compare Gray pointers for the first two words
  assign has_word = ready & (wr_gray_core != rd_gray_q);
  assign has_two = has_word & (wr_gray_core != rd_gray_next_q);

  // Convert the write pointer for the fill level
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      wr_ptr_core[i] = ^(wr_gray_core >> i);
    end
  end

  assign level = wr_ptr_core - rd_ptr_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      level13_q <= 1'b0;
    end else begin
      level13_q <= ready & (level >= 6'd13);
    end
  end

  assign level13 = level13_q;

  // Turn overflow toggles into events while the lane is ready
  always_ff @(posedge core_clk) begin
    overflow_seen_q <= overflow_core;
  end

  assign overflow_event = (overflow_core ^ overflow_seen_q) & ready;

  // Check one-bit Gray steps; the pointer returns to 0 only in the flush
  // handshake, while the write side is held, or in reset
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    $past(state_q) == FLUSH_REQ || !$past(core_rst_n) || $onehot0(rd_gray_q ^ $past(rd_gray_q)));
  assert property (@(posedge core_clk) disable iff (!core_rst_n)
    state_q == FLUSH_DROP |-> rd_gray_q == 6'd0);

endmodule
