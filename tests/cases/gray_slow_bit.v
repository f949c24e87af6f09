// Gray pointers with one slow bit on lane 2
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
  wire write2_delay0;
  BUFx2_ASAP7_75t_R write2_buffer0 (.A(write2_q3), .Y(write2_delay0));
  wire write2_delay1;
  BUFx2_ASAP7_75t_R write2_buffer1 (.A(write2_delay0), .Y(write2_delay1));
  wire write2_delay2;
  BUFx2_ASAP7_75t_R write2_buffer2 (.A(write2_delay1), .Y(write2_delay2));
  wire write2_delay3;
  BUFx2_ASAP7_75t_R write2_buffer3 (.A(write2_delay2), .Y(write2_delay3));
  wire write2_delay4;
  BUFx2_ASAP7_75t_R write2_buffer4 (.A(write2_delay3), .Y(write2_delay4));
  wire write2_delay5;
  BUFx2_ASAP7_75t_R write2_buffer5 (.A(write2_delay4), .Y(write2_delay5));
  wire write2_delay6;
  BUFx2_ASAP7_75t_R write2_buffer6 (.A(write2_delay5), .Y(write2_delay6));
  wire write2_delay7;
  BUFx2_ASAP7_75t_R write2_buffer7 (.A(write2_delay6), .Y(write2_delay7));
  wire write2_delay8;
  BUFx2_ASAP7_75t_R write2_buffer8 (.A(write2_delay7), .Y(write2_delay8));
  wire write2_delay9;
  BUFx2_ASAP7_75t_R write2_buffer9 (.A(write2_delay8), .Y(write2_delay9));
  wire write2_delay10;
  BUFx2_ASAP7_75t_R write2_buffer10 (.A(write2_delay9), .Y(write2_delay10));
  wire write2_delay11;
  BUFx2_ASAP7_75t_R write2_buffer11 (.A(write2_delay10), .Y(write2_delay11));
  wire write2_delay12;
  BUFx2_ASAP7_75t_R write2_buffer12 (.A(write2_delay11), .Y(write2_delay12));
  wire write2_delay13;
  BUFx2_ASAP7_75t_R write2_buffer13 (.A(write2_delay12), .Y(write2_delay13));
  wire write2_delay14;
  BUFx2_ASAP7_75t_R write2_buffer14 (.A(write2_delay13), .Y(write2_delay14));
  wire write2_delay15;
  BUFx2_ASAP7_75t_R write2_buffer15 (.A(write2_delay14), .Y(write2_delay15));
  DFFHQNx1_ASAP7_75t_R \u_elastic2.u_wr_sync.stage1_q[3]$_DFF_P_  (.CLK(core_clk), .D(write2_delay15), .QN());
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

  // Lane 3 read pointer
  wire read3_q0;
  DFFHQNx1_ASAP7_75t_R \u_elastic3.rd_gray_q[0]$_DFF_P_  (.CLK(core_clk), .D(read3_q0), .QN(read3_q0));
  DFFHQNx1_ASAP7_75t_R \u_elastic3.u_rd_sync.stage1_q[0]$_DFF_P_  (.CLK(rx_clk3), .D(read3_q0), .QN());
  wire read3_q1;
  DFFHQNx1_ASAP7_75t_R \u_elastic3.rd_gray_q[1]$_DFF_P_  (.CLK(core_clk), .D(read3_q1), .QN(read3_q1));
  DFFHQNx1_ASAP7_75t_R \u_elastic3.u_rd_sync.stage1_q[1]$_DFF_P_  (.CLK(rx_clk3), .D(read3_q1), .QN());
  wire read3_q2;
  DFFHQNx1_ASAP7_75t_R \u_elastic3.rd_gray_q[2]$_DFF_P_  (.CLK(core_clk), .D(read3_q2), .QN(read3_q2));
  DFFHQNx1_ASAP7_75t_R \u_elastic3.u_rd_sync.stage1_q[2]$_DFF_P_  (.CLK(rx_clk3), .D(read3_q2), .QN());
  wire read3_q3;
  DFFHQNx1_ASAP7_75t_R \u_elastic3.rd_gray_q[3]$_DFF_P_  (.CLK(core_clk), .D(read3_q3), .QN(read3_q3));
  DFFHQNx1_ASAP7_75t_R \u_elastic3.u_rd_sync.stage1_q[3]$_DFF_P_  (.CLK(rx_clk3), .D(read3_q3), .QN());
  wire read3_q4;
  DFFHQNx1_ASAP7_75t_R \u_elastic3.rd_gray_q[4]$_DFF_P_  (.CLK(core_clk), .D(read3_q4), .QN(read3_q4));
  DFFHQNx1_ASAP7_75t_R \u_elastic3.u_rd_sync.stage1_q[4]$_DFF_P_  (.CLK(rx_clk3), .D(read3_q4), .QN());
  wire read3_q5;
  DFFHQNx1_ASAP7_75t_R \u_elastic3.rd_gray_q[5]$_DFF_P_  (.CLK(core_clk), .D(read3_q5), .QN(read3_q5));
  DFFHQNx1_ASAP7_75t_R \u_elastic3.u_rd_sync.stage1_q[5]$_DFF_P_  (.CLK(rx_clk3), .D(read3_q5), .QN());

endmodule
