// Output port dump of mbrc
`timescale 1ns/1ps

module lp_port_dump (
  input logic        core_clk,
  input logic        s_axi_awready,
  input logic        s_axi_wready,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_bvalid,
  input logic        s_axi_arready,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp,
  input logic        s_axi_rvalid,
  input logic        out_valid,
  input logic [63:0] out_data,
  input logic [12:0] scan_out
);

  int file = 0;
  longint samples = 0;
  string path;

  // Open the dump named by +port_dump
  initial begin
    if (!$value$plusargs("port_dump=%s", path))
      $fatal(1, "lp_port_dump: no +port_dump=FILE given");
    file = $fopen(path, "w");
    if (file == 0)
      $fatal(1, "lp_port_dump: cannot write %s", path);
    $fdisplay(file, "# time core_clk s_axi_awready s_axi_wready s_axi_bresp s_axi_bvalid s_axi_arready",
              " s_axi_rdata s_axi_rresp s_axi_rvalid out_valid out_data scan_out");
  end

  // Sample after both edges of core_clk. $fstrobe writes the values that
  // the time step settles on, so the order of same-time events and any
  // zero-width glitch leave no trace; a change shows at most half a cycle
  // late, also in the rx_clk domains.
  always @(core_clk) begin
    samples++;
    $fstrobe(file, "%0.3f %b %b %b %b %b %b %h %b %b %b %h %h", $realtime, core_clk,
             s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready,
             s_axi_rdata, s_axi_rresp, s_axi_rvalid, out_valid, out_data, scan_out);
  end

  // Close with the sample count, which a cut-off run never writes
  final begin
    if (file != 0) begin
      $fdisplay(file, "# end %0d samples", samples);
      $fclose(file);
    end
  end

endmodule

bind mbrc lp_port_dump u_lp_port_dump (.*);
