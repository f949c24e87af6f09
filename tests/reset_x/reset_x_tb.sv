// Four-state reset testbench
`timescale 1ns/1ps

module reset_x_tb;

  // Clocks: core_clk at 1 GHz, axi_clk at half of it on the same edges, and
  // four lane clocks near 250 MHz that drift against it and each other
  logic core_clk = 0;
  logic axi_clk = 0;
  logic [3:0] rx_clk = '0;
  real rx_half [4] = '{2.0, 1.98, 2.02, 2.04};

  always #0.5 core_clk = ~core_clk;
  always @(posedge core_clk) axi_clk <= ~axi_clk;

  for (genvar lane = 0; lane < 4; lane++) begin : g_rx_clock
    initial begin
      #(0.3 * lane);
      forever #(rx_half[lane]) rx_clk[lane] = ~rx_clk[lane];
    end
  end

  // Resets start unknown, as at power-up
  logic core_rst_n = 1'bx;
  logic axi_rst_n = 1'bx;
  logic rx_rst_n [4] = '{default: 1'bx};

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
  logic [12:0] scan_out;
  logic [15:0] s_axi_araddr = 16'd0;
  logic s_axi_arvalid = 1'b0;

  // Hold every input idle, with the register port ready for responses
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
    .s_axi_bready  (1'b1),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .out_valid     (out_valid),
    .out_data      (out_data),
    .scan_en       (1'b0),
    .scan_in       (13'd0),
    .scan_out      (scan_out)
  );

  // Check the control outputs at every falling core_clk edge once checking
  // has begun
  bit checking = 0;
  int checks = 0;
  int errors = 0;
  string phase = "power-up";

  task automatic check(string name, logic [1:0] value, int width);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20) begin
        $error("reset_x: %s is %s at %0.1f ns, %s", name,
               width == 1 ? $sformatf("%b", value[0]) : $sformatf("%b", value), $realtime, phase);
      end
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      checks++;
      check("out_valid", {1'b0, out_valid}, 1);
      check("s_axi_awready", {1'b0, s_axi_awready}, 1);
      check("s_axi_wready", {1'b0, s_axi_wready}, 1);
      check("s_axi_bvalid", {1'b0, s_axi_bvalid}, 1);
      check("s_axi_arready", {1'b0, s_axi_arready}, 1);
      check("s_axi_rvalid", {1'b0, s_axi_rvalid}, 1);
      check("s_axi_bresp", s_axi_bresp, 2);
      check("s_axi_rresp", s_axi_rresp, 2);
    end
  end

  // Pulses one reset low for a time, then waits for the design to settle
  task automatic pulse(string name, ref logic reset, input real low_ns);
    phase = {name, " alone"};
    $display("reset_x: %s asserted alone at %0.1f ns", name, $realtime);
    reset = 1'b0;
    #(low_ns);
    reset = 1'b1;
    #100;
  endtask

  // Reads CTRL and checks that every bit is known and 0
  task automatic read_ctrl();
    int cycles;
    phase = "CTRL read";
    @(posedge axi_clk);
    s_axi_araddr <= 16'h0004;
    s_axi_arvalid <= 1'b1;
    cycles = 0;
    do begin
      @(posedge axi_clk);
      cycles++;
    end while (s_axi_arready !== 1'b1 && cycles < 20);
    s_axi_arvalid <= 1'b0;
    while (s_axi_rvalid !== 1'b1 && cycles < 40) begin
      @(posedge axi_clk);
      cycles++;
    end
    checks++;
    if (s_axi_rvalid !== 1'b1) begin
      errors++;
      $error("reset_x: no answer to the CTRL read in %0d cycles", cycles);
    end else if (s_axi_rdata !== 32'd0) begin
      errors++;
      $error("reset_x: CTRL reads %b after the resets, 0 expected", s_axi_rdata);
    end else begin
      $display("reset_x: CTRL reads %h at %0.1f ns", s_axi_rdata, $realtime);
    end
  endtask

  initial begin
    // Assert every reset from the unknown start, then release them apart
    #3;
    $display("reset_x: every reset asserted at %0.1f ns", $realtime);
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    rx_rst_n = '{default: 1'b0};
    #40;
    core_rst_n = 1'b1;
    #3;
    axi_rst_n = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      #1.7;
      rx_rst_n[lane] = 1'b1;
    end
    $display("reset_x: every reset released by %0.1f ns", $realtime);

    // Allow the reset synchronizers and the lane handshakes to finish
    #60;
    phase = "after the first reset";
    checking = 1;
    $display("reset_x: checking the control outputs from %0.1f ns", $realtime);
    #200;

    // Assert each reset alone while the others stay released
    pulse("core_rst_n", core_rst_n, 20);
    pulse("axi_rst_n", axi_rst_n, 20);
    pulse("rx_rst_n0", rx_rst_n[0], 20);
    pulse("rx_rst_n1", rx_rst_n[1], 20);
    pulse("rx_rst_n2", rx_rst_n[2], 20);
    pulse("rx_rst_n3", rx_rst_n[3], 20);

    // Read CTRL once every reset has been seen, where the design keeps
    // register state that no output shows
    if ($test$plusargs("read_ctrl")) begin
      read_ctrl();
    end

    if (errors == 0 && checks > 0) begin
      $display("reset_x: PASS, %0d checks of the eight control outputs, none unknown", checks);
    end else begin
      $error("reset_x: FAIL, %0d unknown values in %0d checks", errors, checks);
    end
    $finish;
  end

endmodule
