// Scan force of the macro clock gates
`timescale 1ns/1ps

module lp_scan_tb;

  localparam int SETTLE_CYCLES = 64;
  localparam int SCAN_CYCLES = 128;

  // clocks, with core_clk and axi_clk rising together
  logic core_clk = 0;
  logic axi_clk = 0;
  logic [3:0] rx_clk = '0;
  longint cycle = 0;

  always begin
    #0.5;
    core_clk = 1;
    axi_clk = cycle % 2 == 0;
    cycle++;
    #0.5;
    core_clk = 0;
  end

  always #2 rx_clk = ~rx_clk;

  // every input idle and every reset held
  logic scan_en = 0;
  logic [15:0] address = '0;
  logic [31:0] data = '0;
  logic [39:0] lane_data = '0;
  logic out_valid;
  logic [63:0] out_data;
  logic [12:0] scan_out;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_bresp;
  logic [1:0] s_axi_rresp;
  logic s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid;

  mbrc dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b0),
    .axi_clk       (axi_clk),
    .axi_rst_n     (1'b0),
    .rx_clk0       (rx_clk[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_clk3       (rx_clk[3]),
    .rx_rst_n0     (1'b0),
    .rx_rst_n1     (1'b0),
    .rx_rst_n2     (1'b0),
    .rx_rst_n3     (1'b0),
    .lane0_data    (lane_data),
    .lane0_valid   (1'b0),
    .lane0_marker  (1'b0),
    .lane1_data    (lane_data),
    .lane1_valid   (1'b0),
    .lane1_marker  (1'b0),
    .lane2_data    (lane_data),
    .lane2_valid   (1'b0),
    .lane2_marker  (1'b0),
    .lane3_data    (lane_data),
    .lane3_valid   (1'b0),
    .lane3_marker  (1'b0),
    .trig_phase    (16'h0),
    .trig_valid    (1'b0),
    .s_axi_awaddr  (address),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (data),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (address),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .scan_en       (scan_en),
    .scan_in       (13'h0),
    .scan_out      (scan_out)
  );

  // Settle in reset, shift with scan_en high, then leave scan again. scan_en
  // changes while core_clk is low, when the gates' latches are open.
  initial begin
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    $display("lp_scan: scan_en high at %0.3f ns", $realtime);
    scan_en = 1;
    repeat (SCAN_CYCLES) @(negedge core_clk);
    scan_en = 0;
    $display("lp_scan: scan_en low at %0.3f ns", $realtime);
    repeat (SETTLE_CYCLES) @(negedge core_clk);
    $display("lp_scan: done after %0d core cycles, %0d with scan_en high", cycle, SCAN_CYCLES);
    $finish;
  end

endmodule
