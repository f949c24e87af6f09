// Top level whose write response valid has no reset
module mbrc (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  input  logic        rx_clk0,
  input  logic        rx_clk1,
  input  logic        rx_clk2,
  input  logic        rx_clk3,
  input  logic        rx_rst_n0,
  input  logic        rx_rst_n1,
  input  logic        rx_rst_n2,
  input  logic        rx_rst_n3,

  input  logic [39:0] lane0_data,
  input  logic        lane0_valid,
  input  logic        lane0_marker,
  input  logic [39:0] lane1_data,
  input  logic        lane1_valid,
  input  logic        lane1_marker,
  input  logic [39:0] lane2_data,
  input  logic        lane2_valid,
  input  logic        lane2_marker,
  input  logic [39:0] lane3_data,
  input  logic        lane3_valid,
  input  logic        lane3_marker,

  input  logic [15:0] trig_phase,
  input  logic        trig_valid,

  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [15:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  output logic        out_valid,
  output logic [63:0] out_data,

  input  logic        scan_en,
  input  logic [12:0] scan_in,
  output logic [12:0] scan_out
);

  // Register port: every handshake output is reset but the write response
  logic awready_q;
  logic arready_q;
  logic rvalid_q;
  logic bvalid_q;

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      awready_q <= 1'b0;
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      awready_q <= 1'b1;
      arready_q <= 1'b1;
      rvalid_q <= rvalid_q & ~s_axi_rready;
    end
  end

  // The write response valid has no reset, so it stays unknown
  always_ff @(posedge axi_clk) begin
    if (s_axi_wvalid) begin
      bvalid_q <= 1'b1;
    end else if (bvalid_q & s_axi_bready) begin
      bvalid_q <= 1'b0;
    end
  end

  assign s_axi_awready = awready_q;
  assign s_axi_wready = awready_q;
  assign s_axi_arready = arready_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rvalid = rvalid_q;
  assign s_axi_rresp = 2'b00;
  assign s_axi_rdata = '0;

  // Output stream, reset by core_rst_n
  logic out_valid_q;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= 1'b0;
    end
  end

  assign out_valid = out_valid_q;
  assign out_data = '0;
  assign scan_out = '0;

endmodule
