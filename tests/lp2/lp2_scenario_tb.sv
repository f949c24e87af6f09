// Scenario bench of the second low-power revision
`timescale 1ns/1ps

module lp2_scenario_tb;
  import mbrc_model_pkg::*;

  // run settings
  real period_ns = 1.0;
  string test_name = "";
  int seed = 1;
  bit finished = 0;

  // Messages as in the project's bench, whose tasks call them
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

  // output stream and scan, which this bench drives
  logic out_valid;
  logic [63:0] out_data;
  logic scan_en = 0;
  logic [12:0] scan_in = '0;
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
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  function automatic void fail(string message);
    report::fail(message);
  endfunction

  function automatic void note(string message);
    report::note(message);
  endfunction

  // The project's bench: register port, lanes, model monitor, buffer log and its runs.
  // Its model monitor runs along and its errors are counted, but the verdict of a
  // scenario is the comparison of two RTLs at the ports.
  `include "mbrc_tb_axi.svh"
  `include "mbrc_tb_lanes.svh"
  `include "mbrc_tb_check.svh"
  `include "mbrc_tb_buffers.svh"
  `include "mbrc_tb_tests.svh"
  `include "mbrc_tb_tests_resets.svh"
  `include "mbrc_tb_tests_mute.svh"

  `include "lp2_scenarios.svh"

  // closing line
  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    note($sformatf("%0d output pairs matched the model in %0d alignments", checked_pairs, segments));
    $display("LP2_SCENARIO %s done at %0.3f ns, %0d model monitor errors", test_name, $realtime,
             report::errors);
    $finish;
  endtask

  // core_clk and axi_clk from one process, rising in the same time step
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

  // watchdog
  initial begin
    longint limit;
    limit = 40000;
    void'($value$plusargs("watchdog_cycles=%d", limit));
    #(limit * period_ns);
    $display("LP2_SCENARIO %s stopped by the watchdog after %0d core cycles", test_name, limit);
    $finish;
  end

  // scenario selection
  initial begin
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("scenario=%s", test_name))
      $fatal(1, "lp2_scenario_tb: no +scenario=NAME given");
    report::test_name = test_name;
    stimulus::seed = seed;
    $display("[%s] core period %0.3f ns, seed %0d", test_name, period_ns, seed);
    start_lanes();
    run_scenario(test_name);
    finish_run();
  end

endmodule
