// Scan shift testbench
`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 13;

  // Run every clock port at 100 MHz, in phase, with scan_en held high
  logic clk = 0;
  always #5 clk = ~clk;

  logic [12:0] scan_in = '0;
  logic [12:0] scan_out;
  logic out_valid;
  logic [63:0] out_data;
  logic s_axi_awready;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;

  // Hold the resets released and the functional inputs at 0
  mbrc dut (
    .core_clk      (clk),
    .core_rst_n    (1'b1),
    .axi_clk       (clk),
    .axi_rst_n     (1'b1),
    .rx_clk0       (clk),
    .rx_clk1       (clk),
    .rx_clk2       (clk),
    .rx_clk3       (clk),
    .rx_rst_n0     (1'b1),
    .rx_rst_n1     (1'b1),
    .rx_rst_n2     (1'b1),
    .rx_rst_n3     (1'b1),
    .lane0_data    (40'd0),
    .lane0_valid   (1'b0),
    .lane0_marker  (1'b0),
    .lane1_data    (40'd0),
    .lane1_valid   (1'b0),
    .lane1_marker  (1'b0),
    .lane2_data    (40'd0),
    .lane2_valid   (1'b0),
    .lane2_marker  (1'b0),
    .lane3_data    (40'd0),
    .lane3_valid   (1'b0),
    .lane3_marker  (1'b0),
    .trig_phase    (16'd0),
    .trig_valid    (1'b0),
    .s_axi_awaddr  (16'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (16'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int length [CHAINS];
  int longest = 0;
  int cycles;
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  logic sent [CHAINS][$];
  int errors = 0;

  initial begin
    // Read the chain lengths of the stitching
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $error("scan: no length given for chain %0d (+length%0d=N)", chain, chain);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    cycles = 2 * longest + 64;
    $display("scan: %0d chains, the longest %0d flops; shifting %0d cycles", CHAINS, longest, cycles);

    // Shift random bits in at each falling edge and compare what leaves each
    // chain with the bit sent its length earlier. Every flop outputs the
    // complement of its scan input, so a chain of odd length inverts.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          logic expected;
          expected = sent[chain][cycle - length[chain]] ^ length[chain][0];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
          end
        end
        sent[chain].push_back(1'($urandom));
        scan_in[chain] = sent[chain][cycle];
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0 || unknown[chain] != 0 || checked[chain] < length[chain]) begin
        errors++;
        $error("scan chain %0d: %0d flops, %0d bits checked, %0d wrong, %0d unknown: FAIL",
               chain, length[chain], checked[chain], wrong[chain], unknown[chain]);
      end else begin
        $display("scan chain %0d: %0d flops, %0d bits checked: PASS", chain, length[chain], checked[chain]);
      end
    end
    if (errors == 0) begin
      $display("scan: PASS, %0d chains", CHAINS);
    end else begin
      $error("scan: FAIL, %0d of %0d chains", errors, CHAINS);
    end
    $finish;
  end

endmodule
