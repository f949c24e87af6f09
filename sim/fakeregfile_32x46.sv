// Register file 32x46 model
package fakeregfile_32x46_log;

  typedef struct {
    int macro;
    realtime at;
    logic [4:0] address;
    logic [45:0] data;
    logic [45:0] mask;
  } access_t;

  // A testbench sets logging and empties the queues as it reads them. Reads are logged at the
  // falling edge of rclk after them, with the time of their rising edge.
  bit logging = 0;
  string macros [$];
  access_t reads [$];
  access_t writes [$];

  function automatic int add_macro(string path);
    macros.push_back(path);
    return macros.size() - 1;
  endfunction

endpackage

module fakeregfile_32x46 (
  output logic [45:0] rdata_out,
  input  logic [4:0]  raddr_in,
  input  logic        ren_in,
  input  logic [45:0] wdata_in,
  input  logic [4:0]  waddr_in,
  input  logic        wen_in,
  input  logic [45:0] wmask_in,
  input  logic        rclk,
  input  logic        wclk
);

  logic [45:0] mem [32];

  // Write masked bits
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // Read into the output register, which holds between reads
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

  // Access log
  int macro = -1;
  bit read_taken = 0;
  logic [4:0] read_address = '0;
  realtime read_time = 0;

  initial macro = fakeregfile_32x46_log::add_macro($sformatf("%m"));

  always @(posedge wclk)
    if (fakeregfile_32x46_log::logging && wen_in === 1'b1)
      fakeregfile_32x46_log::writes.push_back('{macro, $realtime, waddr_in, wdata_in, wmask_in});

  always @(posedge rclk) begin
    read_taken <= fakeregfile_32x46_log::logging && ren_in === 1'b1;
    read_address <= raddr_in;
    read_time <= $realtime;
  end

  always @(negedge rclk)
    if (read_taken)
      fakeregfile_32x46_log::reads.push_back('{macro, read_time, read_address, rdata_out, '1});

endmodule
