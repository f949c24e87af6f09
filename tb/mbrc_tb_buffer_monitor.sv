// Mantova-BRC elastic buffer monitor
`timescale 1ns/1ps

module mbrc_tb_buffer_monitor (
  input logic        rclk,
  input logic        ren_in,
  input logic [4:0]  raddr_in,
  input logic [45:0] rdata_out,
  input logic        wclk,
  input logic        wen_in,
  input logic [4:0]  waddr_in,
  input logic [45:0] wdata_in,
  input logic [45:0] wmask_in
);

  int lane = -1;
  bit read_taken = 0;
  logic [4:0] read_address;
  realtime read_time;

  initial
    lane = mbrc_tb_buffer_pkg::add_monitor($sformatf("%m"));

  // take the read request at the edge, as the macro does
  always @(posedge rclk) begin
    read_taken <= ren_in === 1'b1;
    read_address <= raddr_in;
    read_time <= $realtime;
    if (ren_in === 1'b1)
      mbrc_tb_buffer_pkg::count_read(lane, raddr_in, $realtime);
  end

  // the output register has settled by the falling edge
  always @(negedge rclk)
    if (read_taken)
      mbrc_tb_buffer_pkg::record_read(lane, read_address, rdata_out, read_time);

  always @(posedge wclk)
    if (wen_in === 1'b1)
      mbrc_tb_buffer_pkg::record_write(lane, waddr_in, wdata_in, wmask_in, $realtime);

endmodule

// Sign-off does not let its bench look inside the design, so this file is built only into
// the bench of make bench-buffers and the bench cases.
bind fakeregfile_32x46 mbrc_tb_buffer_monitor buffer_monitor (
  .rclk      (rclk),
  .ren_in    (ren_in),
  .raddr_in  (raddr_in),
  .rdata_out (rdata_out),
  .wclk      (wclk),
  .wen_in    (wen_in),
  .waddr_in  (waddr_in),
  .wdata_in  (wdata_in),
  .wmask_in  (wmask_in)
);
