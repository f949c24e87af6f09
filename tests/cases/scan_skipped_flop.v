// Scan chains with a flop skipped on chain 5
module mbrc (
  input core_clk,
  input core_rst_n,
  input axi_clk,
  input axi_rst_n,
  input rx_clk0,
  input rx_clk1,
  input rx_clk2,
  input rx_clk3,
  input rx_rst_n0,
  input rx_rst_n1,
  input rx_rst_n2,
  input rx_rst_n3,
  input [39:0] lane0_data,
  input lane0_valid,
  input lane0_marker,
  input [39:0] lane1_data,
  input lane1_valid,
  input lane1_marker,
  input [39:0] lane2_data,
  input lane2_valid,
  input lane2_marker,
  input [39:0] lane3_data,
  input lane3_valid,
  input lane3_marker,
  input [15:0] trig_phase,
  input trig_valid,
  input [15:0] s_axi_awaddr,
  input s_axi_awvalid,
  output s_axi_awready,
  input [31:0] s_axi_wdata,
  input [3:0] s_axi_wstrb,
  input s_axi_wvalid,
  output s_axi_wready,
  output [1:0] s_axi_bresp,
  output s_axi_bvalid,
  input s_axi_bready,
  input [15:0] s_axi_araddr,
  input s_axi_arvalid,
  output s_axi_arready,
  output [31:0] s_axi_rdata,
  output [1:0] s_axi_rresp,
  output s_axi_rvalid,
  input s_axi_rready,
  output out_valid,
  output [63:0] out_data,
  input scan_en,
  input [12:0] scan_in,
  output [12:0] scan_out
);

  // Chain 0
  wire chain0_q0;
  wire chain0_q1;
  wire chain0_q2;
  SDFHx1_ASAP7_75t_L chain0_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(chain0_q0));
  SDFHx1_ASAP7_75t_SL chain0_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain0_q0), .QN(chain0_q1));
  SDFHx1_ASAP7_75t_L chain0_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain0_q1), .QN(chain0_q2));
  BUFx2_ASAP7_75t_R chain0_out (.A(chain0_q2), .Y(scan_out[0]));

  // Chain 1
  wire chain1_q0;
  wire chain1_q1;
  wire chain1_q2;
  SDFHx1_ASAP7_75t_L chain1_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(chain1_q0));
  SDFHx1_ASAP7_75t_SL chain1_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain1_q0), .QN(chain1_q1));
  SDFHx1_ASAP7_75t_L chain1_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain1_q1), .QN(chain1_q2));
  BUFx2_ASAP7_75t_R chain1_out (.A(chain1_q2), .Y(scan_out[1]));

  // Chain 2
  wire chain2_q0;
  wire chain2_q1;
  wire chain2_q2;
  SDFHx1_ASAP7_75t_L chain2_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(chain2_q0));
  SDFHx1_ASAP7_75t_SL chain2_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain2_q0), .QN(chain2_q1));
  SDFHx1_ASAP7_75t_L chain2_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain2_q1), .QN(chain2_q2));
  BUFx2_ASAP7_75t_R chain2_out (.A(chain2_q2), .Y(scan_out[2]));

  // Chain 3
  wire chain3_q0;
  wire chain3_q1;
  wire chain3_q2;
  SDFHx1_ASAP7_75t_L chain3_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(chain3_q0));
  SDFHx1_ASAP7_75t_SL chain3_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain3_q0), .QN(chain3_q1));
  SDFHx1_ASAP7_75t_L chain3_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain3_q1), .QN(chain3_q2));
  BUFx2_ASAP7_75t_R chain3_out (.A(chain3_q2), .Y(scan_out[3]));

  // Chain 4
  wire chain4_q0;
  wire chain4_q1;
  wire chain4_q2;
  SDFHx1_ASAP7_75t_L chain4_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[4]), .QN(chain4_q0));
  SDFHx1_ASAP7_75t_SL chain4_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain4_q0), .QN(chain4_q1));
  SDFHx1_ASAP7_75t_L chain4_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain4_q1), .QN(chain4_q2));
  BUFx2_ASAP7_75t_R chain4_out (.A(chain4_q2), .Y(scan_out[4]));

  // Chain 5
  wire chain5_q0;
  wire chain5_q1;
  wire chain5_q2;
  SDFHx1_ASAP7_75t_L chain5_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[5]), .QN(chain5_q0));
  SDFHx1_ASAP7_75t_SL chain5_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain5_q0), .QN(chain5_q1));
  SDFHx1_ASAP7_75t_L chain5_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain5_q0), .QN(chain5_q2));
  BUFx2_ASAP7_75t_R chain5_out (.A(chain5_q2), .Y(scan_out[5]));

  // Chain 6
  wire chain6_q0;
  wire chain6_q1;
  wire chain6_q2;
  SDFHx1_ASAP7_75t_L chain6_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[6]), .QN(chain6_q0));
  SDFHx1_ASAP7_75t_SL chain6_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain6_q0), .QN(chain6_q1));
  SDFHx1_ASAP7_75t_L chain6_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain6_q1), .QN(chain6_q2));
  BUFx2_ASAP7_75t_R chain6_out (.A(chain6_q2), .Y(scan_out[6]));

  // Chain 7
  wire chain7_q0;
  wire chain7_q1;
  wire chain7_q2;
  SDFHx1_ASAP7_75t_L chain7_flop0 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[7]), .QN(chain7_q0));
  SDFHx1_ASAP7_75t_SL chain7_flop1 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain7_q0), .QN(chain7_q1));
  SDFHx1_ASAP7_75t_L chain7_flop2 (.CLK(core_clk), .D(1'b0), .SE(scan_en), .SI(chain7_q1), .QN(chain7_q2));
  BUFx2_ASAP7_75t_R chain7_out (.A(chain7_q2), .Y(scan_out[7]));

  // Chain 8
  wire chain8_q0;
  wire chain8_q1;
  wire chain8_q2;
  SDFHx1_ASAP7_75t_L chain8_flop0 (.CLK(axi_clk), .D(1'b0), .SE(scan_en), .SI(scan_in[8]), .QN(chain8_q0));
  SDFHx1_ASAP7_75t_SL chain8_flop1 (.CLK(axi_clk), .D(1'b0), .SE(scan_en), .SI(chain8_q0), .QN(chain8_q1));
  SDFHx1_ASAP7_75t_L chain8_flop2 (.CLK(axi_clk), .D(1'b0), .SE(scan_en), .SI(chain8_q1), .QN(chain8_q2));
  BUFx2_ASAP7_75t_R chain8_out (.A(chain8_q2), .Y(scan_out[8]));

  // Chain 9
  wire chain9_q0;
  wire chain9_q1;
  wire chain9_q2;
  SDFHx1_ASAP7_75t_L chain9_flop0 (.CLK(rx_clk0), .D(1'b0), .SE(scan_en), .SI(scan_in[9]), .QN(chain9_q0));
  SDFHx1_ASAP7_75t_SL chain9_flop1 (.CLK(rx_clk0), .D(1'b0), .SE(scan_en), .SI(chain9_q0), .QN(chain9_q1));
  SDFHx1_ASAP7_75t_L chain9_flop2 (.CLK(rx_clk0), .D(1'b0), .SE(scan_en), .SI(chain9_q1), .QN(chain9_q2));
  BUFx2_ASAP7_75t_R chain9_out (.A(chain9_q2), .Y(scan_out[9]));

  // Chain 10
  wire chain10_q0;
  wire chain10_q1;
  wire chain10_q2;
  SDFHx1_ASAP7_75t_L chain10_flop0 (.CLK(rx_clk1), .D(1'b0), .SE(scan_en), .SI(scan_in[10]), .QN(chain10_q0));
  SDFHx1_ASAP7_75t_SL chain10_flop1 (.CLK(rx_clk1), .D(1'b0), .SE(scan_en), .SI(chain10_q0), .QN(chain10_q1));
  SDFHx1_ASAP7_75t_L chain10_flop2 (.CLK(rx_clk1), .D(1'b0), .SE(scan_en), .SI(chain10_q1), .QN(chain10_q2));
  BUFx2_ASAP7_75t_R chain10_out (.A(chain10_q2), .Y(scan_out[10]));

  // Chain 11
  wire chain11_q0;
  wire chain11_q1;
  wire chain11_q2;
  SDFHx1_ASAP7_75t_L chain11_flop0 (.CLK(rx_clk2), .D(1'b0), .SE(scan_en), .SI(scan_in[11]), .QN(chain11_q0));
  SDFHx1_ASAP7_75t_SL chain11_flop1 (.CLK(rx_clk2), .D(1'b0), .SE(scan_en), .SI(chain11_q0), .QN(chain11_q1));
  SDFHx1_ASAP7_75t_L chain11_flop2 (.CLK(rx_clk2), .D(1'b0), .SE(scan_en), .SI(chain11_q1), .QN(chain11_q2));
  BUFx2_ASAP7_75t_R chain11_out (.A(chain11_q2), .Y(scan_out[11]));

  // Chain 12
  wire chain12_q0;
  wire chain12_q1;
  wire chain12_q2;
  SDFHx1_ASAP7_75t_L chain12_flop0 (.CLK(rx_clk3), .D(1'b0), .SE(scan_en), .SI(scan_in[12]), .QN(chain12_q0));
  SDFHx1_ASAP7_75t_SL chain12_flop1 (.CLK(rx_clk3), .D(1'b0), .SE(scan_en), .SI(chain12_q0), .QN(chain12_q1));
  SDFHx1_ASAP7_75t_L chain12_flop2 (.CLK(rx_clk3), .D(1'b0), .SE(scan_en), .SI(chain12_q1), .QN(chain12_q2));
  BUFx2_ASAP7_75t_R chain12_out (.A(chain12_q2), .Y(scan_out[12]));

  // Functional outputs
  assign out_valid = 1'b0;
  assign out_data = 64'd0;
  assign s_axi_awready = 1'b0;
  assign s_axi_wready = 1'b0;
  assign s_axi_bresp = 2'd0;
  assign s_axi_bvalid = 1'b0;
  assign s_axi_arready = 1'b0;
  assign s_axi_rdata = 32'd0;
  assign s_axi_rresp = 2'd0;
  assign s_axi_rvalid = 1'b0;

endmodule
