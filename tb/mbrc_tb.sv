// Mantova-BRC top-level testbench
`timescale 1ns/1ps

module mbrc_tb;
  import mbrc_model_pkg::*;

  // run settings
  real period_ns = 1.0;
  string test_name = "workload";
  int seed = 1;
  bit finished = 0;

  // Messages go through a class, so that the simulator builds them once and not at every call.
  class report;
    static int errors = 0;
    static longint cycle = 0;
    static string test_name = "";

    static function void fail(string message);
      errors++;
      $display("ERROR: %0.3f ns, cycle %0d: %s", $realtime, cycle, message);
    endfunction

    static function void note(string message);
      $display("[%s] %0.3f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
    endfunction
  endclass

  // clocks and resets
  logic core_clk = 0;
  logic axi_clk = 0;
  logic core_rst_n = 0;
  logic axi_rst_n = 0;
  logic [3:0] rx_clk = '0;
  logic [3:0] rx_rst_n = '0;
  longint cycle = 0;

  // lanes
  logic [39:0] lane_data [4];
  logic [3:0] lane_valid = '0;
  logic [3:0] lane_marker = '0;

  // trigger
  logic [15:0] trig_phase = '0;
  logic trig_valid = 0;

  // register port
  logic [15:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [15:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready = 0;

  // output stream and scan
  logic out_valid;
  logic [63:0] out_data;
  logic [12:0] scan_out;

  mbrc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .rx_clk0       (rx_clk[0]),
    .rx_clk1       (rx_clk[1]),
    .rx_clk2       (rx_clk[2]),
    .rx_clk3       (rx_clk[3]),
    .rx_rst_n0     (rx_rst_n[0]),
    .rx_rst_n1     (rx_rst_n[1]),
    .rx_rst_n2     (rx_rst_n[2]),
    .rx_rst_n3     (rx_rst_n[3]),
    .lane0_data    (lane_data[0]),
    .lane0_valid   (lane_valid[0]),
    .lane0_marker  (lane_marker[0]),
    .lane1_data    (lane_data[1]),
    .lane1_valid   (lane_valid[1]),
    .lane1_marker  (lane_marker[1]),
    .lane2_data    (lane_data[2]),
    .lane2_valid   (lane_valid[2]),
    .lane2_marker  (lane_marker[2]),
    .lane3_data    (lane_data[3]),
    .lane3_valid   (lane_valid[3]),
    .lane3_marker  (lane_marker[3]),
    .trig_phase    (trig_phase),
    .trig_valid    (trig_valid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .scan_en       (1'b0),
    .scan_in       (13'h0),
    .scan_out      (scan_out)
  );

  // messages
  function automatic void fail(string message);
    report::fail(message);
  endfunction

  function automatic void note(string message);
    report::note(message);
  endfunction


  `include "mbrc_tb_axi.svh"
  `include "mbrc_tb_lanes.svh"
  `include "mbrc_tb_check.svh"
  `include "mbrc_tb_buffers.svh"
  `include "mbrc_tb_tests.svh"
  `include "mbrc_tb_tests_resets.svh"

  // verdict
  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    note($sformatf("%0d output pairs checked in %0d alignments, %0d triggered pairs, %0d saturated samples",
                   checked_pairs, segments, trigger_flags_seen, saturated_samples));
    report_commands();
    report_buffer_reads();
    if (report::errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", report::errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Generate core_clk and axi_clk in one process, so both rising edges land in the same
  // time step and an axi_clk flop never sees a core_clk flop's new value.
  initial begin
    forever begin
      #(period_ns / 2.0);
      core_clk = 1;
      axi_clk = cycle % 2 == 0;
      cycle++;
      report::cycle = cycle;
      #(period_ns / 2.0);
      core_clk = 0;
    end
  end

  // stop after too many errors
  always @(negedge core_clk)
    if (report::errors >= 20) begin
      $display("too many errors, stopping");
      finish_run();
    end

  // watchdog
  initial begin
    longint limit;
    limit = 40000;
    void'($value$plusargs("watchdog_cycles=%d", limit));
    #(limit * period_ns);
    fail($sformatf("watchdog: run %s did not end within %0d core cycles", test_name, limit));
    finish_run();
  end

  // run selection
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    report::test_name = test_name;
    void'($value$plusargs("seed=%d", seed));
    stimulus::seed = seed;
    $display("[%s] core period %0.3f ns, seed %0d", test_name, period_ns, seed);
    start_lanes();
    case (test_name)
      "workload":    test_workload();
      "latency":     test_latency();
      "phase":       test_phase();
      "trigger":     test_trigger();
      "core_reset":  test_core_reset();
      "port_resets": test_port_resets();
      "lane_stops":  test_lane_stops();
      "delay":       test_delay();
      "deskew":      test_deskew();
      "saturation":  test_saturation();
      "registers":   test_registers();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
