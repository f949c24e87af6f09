// Gray pointers without the lane 3 read pointer
module gray_case (
  input core_clk,
  input rx_clk0,
  input rx_clk1,
  input rx_clk2,
  input rx_clk3
);

  // Lane 0 write pointer
  wire write0_q0;
  DFFHQNx1_ASAP7_75t_R \u_lane_rx0.wr_gray_q[0]$_DFF_P_  (.CLK(rx_clk0), .D(write0_q0), .QN(write0_q0));
  DFFHQNx1_ASAP7_75t_R \u_elastic0.u_wr_sync.stage1_q[0]$_DFF_P_  (.CLK(core_clk), .D(write0_q0), .QN());
  wire write0_q1;
  DFFHQNx1_ASAP7_75t_R \u_lane_rx0.wr_gray_q[1]$_DFF_P_  (.CLK(rx_clk0), .D(write0_q1), .QN(write0_q1));
  DFFHQNx1_ASAP7_75t_R \u_elastic0.u_wr_sync.stage1_q[1]$_DFF_P_  (.CLK(core_clk), .D(write0_q1), .QN());
  wire write0_q2;
  DFFHQNx1_ASAP7_75t_R \u_lane_rx0.wr_gray_q[2]$_DFF_P_  (.CLK(rx_clk0), .D(write0_q2), .QN(write0_q2));
  DFFHQNx1_ASAP7_75t_R \u_elastic0.u_wr_sync.stage1_q[2]$_DFF_P_  (.CLK(core_clk), .D(write0_q2), .QN());
  wire write0_q3;
  DFFHQNx1_ASAP7_75t_R \u_lane_rx0.wr_gray_q[3]$_DFF_P_  (.CLK(rx_clk0), .D(write0_q3), .QN(write0_q3));
  DFFHQNx1_ASAP7_75t_R \u_elastic0.u_wr_sync.stage1_q[3]$_DFF_P_  (.CLK(core_clk), .D(write0_q3), .QN());
  wire write0_q4;
  DFFHQNx1_ASAP7_75t_R \u_lane_rx0.wr_gray_q[4]$_DFF_P_  (.CLK(rx_clk0), .D(write0_q4), .QN(write0_q4));
  DFFHQNx1_ASAP7_75t_R \u_elastic0.u_wr_sync.stage1_q[4]$_DFF_P_  (.CLK(core_clk), .D(write0_q4), .QN());
  wire write0_q5;
  DFFHQNx1_ASAP7_75t_R \u_lane_rx0.wr_gray_q[5]$_DFF_P_  (.CLK(rx_clk0), .D(write0_q5), .QN(write0_q5));
  DFFHQNx1_ASAP7_75t_R \u_elastic0.u_wr_sync.stage1_q[5]$_DFF_P_  (.CLK(core_clk), .D(write0_q5), .QN());

  // Lane 0 read pointer
  wire read0_q0;
  DFFHQNx1_ASAP7_75t_R \u_elastic0.rd_gray_q[0]$_DFF_P_  (.CLK(core_clk), .D(read0_q0), .QN(read0_q0));
  DFFHQNx1_ASAP7_75t_R \u_elastic0.u_rd_sync.stage1_q[0]$_DFF_P_  (.CLK(rx_clk0), .D(read0_q0), .QN());
  wire read0_q1;
  DFFHQNx1_ASAP7_75t_R \u_elastic0.rd_gray_q[1]$_DFF_P_  (.CLK(core_clk), .D(read0_q1), .QN(read0_q1));
  DFFHQNx1_ASAP7_75t_R \u_elastic0.u_rd_sync.stage1_q[1]$_DFF_P_  (.CLK(rx_clk0), .D(read0_q1), .QN());
  wire read0_q2;
  DFFHQNx1_ASAP7_75t_R \u_elastic0.rd_gray_q[2]$_DFF_P_  (.CLK(core_clk), .D(read0_q2), .QN(read0_q2));
  DFFHQNx1_ASAP7_75t_R \u_elastic0.u_rd_sync.stage1_q[2]$_DFF_P_  (.CLK(rx_clk0), .D(read0_q2), .QN());
  wire read0_q3;
  DFFHQNx1_ASAP7_75t_R \u_elastic0.rd_gray_q[3]$_DFF_P_  (.CLK(core_clk), .D(read0_q3), .QN(read0_q3));
  DFFHQNx1_ASAP7_75t_R \u_elastic0.u_rd_sync.stage1_q[3]$_DFF_P_  (.CLK(rx_clk0), .D(read0_q3), .QN());
  wire read0_q4;
  DFFHQNx1_ASAP7_75t_R \u_elastic0.rd_gray_q[4]$_DFF_P_  (.CLK(core_clk), .D(read0_q4), .QN(read0_q4));
  DFFHQNx1_ASAP7_75t_R \u_elastic0.u_rd_sync.stage1_q[4]$_DFF_P_  (.CLK(rx_clk0), .D(read0_q4), .QN());
  wire read0_q5;
  DFFHQNx1_ASAP7_75t_R \u_elastic0.rd_gray_q[5]$_DFF_P_  (.CLK(core_clk), .D(read0_q5), .QN(read0_q5));
  DFFHQNx1_ASAP7_75t_R \u_elastic0.u_rd_sync.stage1_q[5]$_DFF_P_  (.CLK(rx_clk0), .D(read0_q5), .QN());

  // Lane 1 write pointer
  wire write1_q0;
  DFFHQNx1_ASAP7_75t_R \u_lane_rx1.wr_gray_q[0]$_DFF_P_  (.CLK(rx_clk1), .D(write1_q0), .QN(write1_q0));
  DFFHQNx1_ASAP7_75t_R \u_elastic1.u_wr_sync.stage1_q[0]$_DFF_P_  (.CLK(core_clk), .D(write1_q0), .QN());
  wire write1_q1;
  DFFHQNx1_ASAP7_75t_R \u_lane_rx1.wr_gray_q[1]$_DFF_P_  (.CLK(rx_clk1), .D(write1_q1), .QN(write1_q1));
  DFFHQNx1_ASAP7_75t_R \u_elastic1.u_wr_sync.stage1_q[1]$_DFF_P_  (.CLK(core_clk), .D(write1_q1), .QN());
  wire write1_q2;
  DFFHQNx1_ASAP7_75t_R \u_lane_rx1.wr_gray_q[2]$_DFF_P_  (.CLK(rx_clk1), .D(write1_q2), .QN(write1_q2));
  DFFHQNx1_ASAP7_75t_R \u_elastic1.u_wr_sync.stage1_q[2]$_DFF_P_  (.CLK(core_clk), .D(write1_q2), .QN());
  wire write1_q3;
  DFFHQNx1_ASAP7_75t_R \u_lane_rx1.wr_gray_q[3]$_DFF_P_  (.CLK(rx_clk1), .D(write1_q3), .QN(write1_q3));
  DFFHQNx1_ASAP7_75t_R \u_elastic1.u_wr_sync.stage1_q[3]$_DFF_P_  (.CLK(core_clk), .D(write1_q3), .QN());
  wire write1_q4;
  DFFHQNx1_ASAP7_75t_R \u_lane_rx1.wr_gray_q[4]$_DFF_P_  (.CLK(rx_clk1), .D(write1_q4), .QN(write1_q4));
  DFFHQNx1_ASAP7_75t_R \u_elastic1.u_wr_sync.stage1_q[4]$_DFF_P_  (.CLK(core_clk), .D(write1_q4), .QN());
  wire write1_q5;
  DFFHQNx1_ASAP7_75t_R \u_lane_rx1.wr_gray_q[5]$_DFF_P_  (.CLK(rx_clk1), .D(write1_q5), .QN(write1_q5));
  DFFHQNx1_ASAP7_75t_R \u_elastic1.u_wr_sync.stage1_q[5]$_DFF_P_  (.CLK(core_clk), .D(write1_q5), .QN());

  // Lane 1 read pointer
  wire read1_q0;
  DFFHQNx1_ASAP7_75t_R \u_elastic1.rd_gray_q[0]$_DFF_P_  (.CLK(core_clk), .D(read1_q0), .QN(read1_q0));
  DFFHQNx1_ASAP7_75t_R \u_elastic1.u_rd_sync.stage1_q[0]$_DFF_P_  (.CLK(rx_clk1), .D(read1_q0), .QN());
  wire read1_q1;
  DFFHQNx1_ASAP7_75t_R \u_elastic1.rd_gray_q[1]$_DFF_P_  (.CLK(core_clk), .D(read1_q1), .QN(read1_q1));
  DFFHQNx1_ASAP7_75t_R \u_elastic1.u_rd_sync.stage1_q[1]$_DFF_P_  (.CLK(rx_clk1), .D(read1_q1), .QN());
  wire read1_q2;
  DFFHQNx1_ASAP7_75t_R \u_elastic1.rd_gray_q[2]$_DFF_P_  (.CLK(core_clk), .D(read1_q2), .QN(read1_q2));
  DFFHQNx1_ASAP7_75t_R \u_elastic1.u_rd_sync.stage1_q[2]$_DFF_P_  (.CLK(rx_clk1), .D(read1_q2), .QN());
  wire read1_q3;
  DFFHQNx1_ASAP7_75t_R \u_elastic1.rd_gray_q[3]$_DFF_P_  (.CLK(core_clk), .D(read1_q3), .QN(read1_q3));
  DFFHQNx1_ASAP7_75t_R \u_elastic1.u_rd_sync.stage1_q[3]$_DFF_P_  (.CLK(rx_clk1), .D(read1_q3), .QN());
  wire read1_q4;
  DFFHQNx1_ASAP7_75t_R \u_elastic1.rd_gray_q[4]$_DFF_P_  (.CLK(core_clk), .D(read1_q4), .QN(read1_q4));
  DFFHQNx1_ASAP7_75t_R \u_elastic1.u_rd_sync.stage1_q[4]$_DFF_P_  (.CLK(rx_clk1), .D(read1_q4), .QN());
  wire read1_q5;
  DFFHQNx1_ASAP7_75t_R \u_elastic1.rd_gray_q[5]$_DFF_P_  (.CLK(core_clk), .D(read1_q5), .QN(read1_q5));
  DFFHQNx1_ASAP7_75t_R \u_elastic1.u_rd_sync.stage1_q[5]$_DFF_P_  (.CLK(rx_clk1), .D(read1_q5), .QN());

  // Lane 2 write pointer
  wire write2_q0;
  DFFHQNx1_ASAP7_75t_R \u_lane_rx2.wr_gray_q[0]$_DFF_P_  (.CLK(rx_clk2), .D(write2_q0), .QN(write2_q0));
  DFFHQNx1_ASAP7_75t_R \u_elastic2.u_wr_sync.stage1_q[0]$_DFF_P_  (.CLK(core_clk), .D(write2_q0), .QN());
  wire write2_q1;
  DFFHQNx1_ASAP7_75t_R \u_lane_rx2.wr_gray_q[1]$_DFF_P_  (.CLK(rx_clk2), .D(write2_q1), .QN(write2_q1));
  DFFHQNx1_ASAP7_75t_R \u_elastic2.u_wr_sync.stage1_q[1]$_DFF_P_  (.CLK(core_clk), .D(write2_q1), .QN());
  wire write2_q2;
  DFFHQNx1_ASAP7_75t_R \u_lane_rx2.wr_gray_q[2]$_DFF_P_  (.CLK(rx_clk2), .D(write2_q2), .QN(write2_q2));
  DFFHQNx1_ASAP7_75t_R \u_elastic2.u_wr_sync.stage1_q[2]$_DFF_P_  (.CLK(core_clk), .D(write2_q2), .QN());
  wire write2_q3;
  DFFHQNx1_ASAP7_75t_R \u_lane_rx2.wr_gray_q[3]$_DFF_P_  (.CLK(rx_clk2), .D(write2_q3), .QN(write2_q3));
  DFFHQNx1_ASAP7_75t_R \u_elastic2.u_wr_sync.stage1_q[3]$_DFF_P_  (.CLK(core_clk), .D(write2_q3), .QN());
  wire write2_q4;
  DFFHQNx1_ASAP7_75t_R \u_lane_rx2.wr_gray_q[4]$_DFF_P_  (.CLK(rx_clk2), .D(write2_q4), .QN(write2_q4));
  DFFHQNx1_ASAP7_75t_R \u_elastic2.u_wr_sync.stage1_q[4]$_DFF_P_  (.CLK(core_clk), .D(write2_q4), .QN());
  wire write2_q5;
  DFFHQNx1_ASAP7_75t_R \u_lane_rx2.wr_gray_q[5]$_DFF_P_  (.CLK(rx_clk2), .D(write2_q5), .QN(write2_q5));
  DFFHQNx1_ASAP7_75t_R \u_elastic2.u_wr_sync.stage1_q[5]$_DFF_P_  (.CLK(core_clk), .D(write2_q5), .QN());

  // Lane 2 read pointer
  wire read2_q0;
  DFFHQNx1_ASAP7_75t_R \u_elastic2.rd_gray_q[0]$_DFF_P_  (.CLK(core_clk), .D(read2_q0), .QN(read2_q0));
  DFFHQNx1_ASAP7_75t_R \u_elastic2.u_rd_sync.stage1_q[0]$_DFF_P_  (.CLK(rx_clk2), .D(read2_q0), .QN());
  wire read2_q1;
  DFFHQNx1_ASAP7_75t_R \u_elastic2.rd_gray_q[1]$_DFF_P_  (.CLK(core_clk), .D(read2_q1), .QN(read2_q1));
  DFFHQNx1_ASAP7_75t_R \u_elastic2.u_rd_sync.stage1_q[1]$_DFF_P_  (.CLK(rx_clk2), .D(read2_q1), .QN());
  wire read2_q2;
  DFFHQNx1_ASAP7_75t_R \u_elastic2.rd_gray_q[2]$_DFF_P_  (.CLK(core_clk), .D(read2_q2), .QN(read2_q2));
  DFFHQNx1_ASAP7_75t_R \u_elastic2.u_rd_sync.stage1_q[2]$_DFF_P_  (.CLK(rx_clk2), .D(read2_q2), .QN());
  wire read2_q3;
  DFFHQNx1_ASAP7_75t_R \u_elastic2.rd_gray_q[3]$_DFF_P_  (.CLK(core_clk), .D(read2_q3), .QN(read2_q3));
  DFFHQNx1_ASAP7_75t_R \u_elastic2.u_rd_sync.stage1_q[3]$_DFF_P_  (.CLK(rx_clk2), .D(read2_q3), .QN());
  wire read2_q4;
  DFFHQNx1_ASAP7_75t_R \u_elastic2.rd_gray_q[4]$_DFF_P_  (.CLK(core_clk), .D(read2_q4), .QN(read2_q4));
  DFFHQNx1_ASAP7_75t_R \u_elastic2.u_rd_sync.stage1_q[4]$_DFF_P_  (.CLK(rx_clk2), .D(read2_q4), .QN());
  wire read2_q5;
  DFFHQNx1_ASAP7_75t_R \u_elastic2.rd_gray_q[5]$_DFF_P_  (.CLK(core_clk), .D(read2_q5), .QN(read2_q5));
  DFFHQNx1_ASAP7_75t_R \u_elastic2.u_rd_sync.stage1_q[5]$_DFF_P_  (.CLK(rx_clk2), .D(read2_q5), .QN());

  // Lane 3 write pointer
  wire write3_q0;
  DFFHQNx1_ASAP7_75t_R \u_lane_rx3.wr_gray_q[0]$_DFF_P_  (.CLK(rx_clk3), .D(write3_q0), .QN(write3_q0));
  DFFHQNx1_ASAP7_75t_R \u_elastic3.u_wr_sync.stage1_q[0]$_DFF_P_  (.CLK(core_clk), .D(write3_q0), .QN());
  wire write3_q1;
  DFFHQNx1_ASAP7_75t_R \u_lane_rx3.wr_gray_q[1]$_DFF_P_  (.CLK(rx_clk3), .D(write3_q1), .QN(write3_q1));
  DFFHQNx1_ASAP7_75t_R \u_elastic3.u_wr_sync.stage1_q[1]$_DFF_P_  (.CLK(core_clk), .D(write3_q1), .QN());
  wire write3_q2;
  DFFHQNx1_ASAP7_75t_R \u_lane_rx3.wr_gray_q[2]$_DFF_P_  (.CLK(rx_clk3), .D(write3_q2), .QN(write3_q2));
  DFFHQNx1_ASAP7_75t_R \u_elastic3.u_wr_sync.stage1_q[2]$_DFF_P_  (.CLK(core_clk), .D(write3_q2), .QN());
  wire write3_q3;
  DFFHQNx1_ASAP7_75t_R \u_lane_rx3.wr_gray_q[3]$_DFF_P_  (.CLK(rx_clk3), .D(write3_q3), .QN(write3_q3));
  DFFHQNx1_ASAP7_75t_R \u_elastic3.u_wr_sync.stage1_q[3]$_DFF_P_  (.CLK(core_clk), .D(write3_q3), .QN());
  wire write3_q4;
  DFFHQNx1_ASAP7_75t_R \u_lane_rx3.wr_gray_q[4]$_DFF_P_  (.CLK(rx_clk3), .D(write3_q4), .QN(write3_q4));
  DFFHQNx1_ASAP7_75t_R \u_elastic3.u_wr_sync.stage1_q[4]$_DFF_P_  (.CLK(core_clk), .D(write3_q4), .QN());
  wire write3_q5;
  DFFHQNx1_ASAP7_75t_R \u_lane_rx3.wr_gray_q[5]$_DFF_P_  (.CLK(rx_clk3), .D(write3_q5), .QN(write3_q5));
  DFFHQNx1_ASAP7_75t_R \u_elastic3.u_wr_sync.stage1_q[5]$_DFF_P_  (.CLK(core_clk), .D(write3_q5), .QN());

endmodule
