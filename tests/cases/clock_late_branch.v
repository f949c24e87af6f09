// Clock trees with a late branch on rx_clk2
module clock_case (
  input core_clk,
  input axi_clk,
  input rx_clk0,
  input rx_clk1,
  input rx_clk2,
  input rx_clk3
);

  // core_clk
  wire core_clk_root;
  BUFx4_ASAP7_75t_R core_clk_root_buffer (.A(core_clk), .Y(core_clk_root));
  wire core_clk_q0;
  wire core_clk_q1;
  wire core_clk_q2;
  wire core_clk_q3;
  DFFHQNx1_ASAP7_75t_R core_clk_flop0 (.CLK(core_clk_root), .D(core_clk_q3), .QN(core_clk_q0));
  DFFHQNx1_ASAP7_75t_R core_clk_flop1 (.CLK(core_clk_root), .D(core_clk_q0), .QN(core_clk_q1));
  DFFHQNx1_ASAP7_75t_R core_clk_flop2 (.CLK(core_clk_root), .D(core_clk_q1), .QN(core_clk_q2));
  DFFHQNx1_ASAP7_75t_R core_clk_flop3 (.CLK(core_clk_root), .D(core_clk_q2), .QN(core_clk_q3));

  // axi_clk
  wire axi_clk_root;
  BUFx4_ASAP7_75t_R axi_clk_root_buffer (.A(axi_clk), .Y(axi_clk_root));
  wire axi_clk_q0;
  wire axi_clk_q1;
  wire axi_clk_q2;
  wire axi_clk_q3;
  DFFHQNx1_ASAP7_75t_R axi_clk_flop0 (.CLK(axi_clk_root), .D(axi_clk_q3), .QN(axi_clk_q0));
  DFFHQNx1_ASAP7_75t_R axi_clk_flop1 (.CLK(axi_clk_root), .D(axi_clk_q0), .QN(axi_clk_q1));
  DFFHQNx1_ASAP7_75t_R axi_clk_flop2 (.CLK(axi_clk_root), .D(axi_clk_q1), .QN(axi_clk_q2));
  DFFHQNx1_ASAP7_75t_R axi_clk_flop3 (.CLK(axi_clk_root), .D(axi_clk_q2), .QN(axi_clk_q3));

  // rx_clk0
  wire rx_clk0_root;
  BUFx4_ASAP7_75t_R rx_clk0_root_buffer (.A(rx_clk0), .Y(rx_clk0_root));
  wire rx_clk0_q0;
  wire rx_clk0_q1;
  wire rx_clk0_q2;
  wire rx_clk0_q3;
  DFFHQNx1_ASAP7_75t_R rx_clk0_flop0 (.CLK(rx_clk0_root), .D(rx_clk0_q3), .QN(rx_clk0_q0));
  DFFHQNx1_ASAP7_75t_R rx_clk0_flop1 (.CLK(rx_clk0_root), .D(rx_clk0_q0), .QN(rx_clk0_q1));
  DFFHQNx1_ASAP7_75t_R rx_clk0_flop2 (.CLK(rx_clk0_root), .D(rx_clk0_q1), .QN(rx_clk0_q2));
  DFFHQNx1_ASAP7_75t_R rx_clk0_flop3 (.CLK(rx_clk0_root), .D(rx_clk0_q2), .QN(rx_clk0_q3));

  // rx_clk1
  wire rx_clk1_root;
  BUFx4_ASAP7_75t_R rx_clk1_root_buffer (.A(rx_clk1), .Y(rx_clk1_root));
  wire rx_clk1_q0;
  wire rx_clk1_q1;
  wire rx_clk1_q2;
  wire rx_clk1_q3;
  DFFHQNx1_ASAP7_75t_R rx_clk1_flop0 (.CLK(rx_clk1_root), .D(rx_clk1_q3), .QN(rx_clk1_q0));
  DFFHQNx1_ASAP7_75t_R rx_clk1_flop1 (.CLK(rx_clk1_root), .D(rx_clk1_q0), .QN(rx_clk1_q1));
  DFFHQNx1_ASAP7_75t_R rx_clk1_flop2 (.CLK(rx_clk1_root), .D(rx_clk1_q1), .QN(rx_clk1_q2));
  DFFHQNx1_ASAP7_75t_R rx_clk1_flop3 (.CLK(rx_clk1_root), .D(rx_clk1_q2), .QN(rx_clk1_q3));

  // rx_clk2
  wire rx_clk2_root;
  BUFx4_ASAP7_75t_R rx_clk2_root_buffer (.A(rx_clk2), .Y(rx_clk2_root));
  wire rx_clk2_late0;
  BUFx2_ASAP7_75t_R rx_clk2_late_buffer0 (.A(rx_clk2_root), .Y(rx_clk2_late0));
  wire rx_clk2_late1;
  BUFx2_ASAP7_75t_R rx_clk2_late_buffer1 (.A(rx_clk2_late0), .Y(rx_clk2_late1));
  wire rx_clk2_late2;
  BUFx2_ASAP7_75t_R rx_clk2_late_buffer2 (.A(rx_clk2_late1), .Y(rx_clk2_late2));
  wire rx_clk2_late3;
  BUFx2_ASAP7_75t_R rx_clk2_late_buffer3 (.A(rx_clk2_late2), .Y(rx_clk2_late3));
  wire rx_clk2_late4;
  BUFx2_ASAP7_75t_R rx_clk2_late_buffer4 (.A(rx_clk2_late3), .Y(rx_clk2_late4));
  wire rx_clk2_late5;
  BUFx2_ASAP7_75t_R rx_clk2_late_buffer5 (.A(rx_clk2_late4), .Y(rx_clk2_late5));
  wire rx_clk2_late6;
  BUFx2_ASAP7_75t_R rx_clk2_late_buffer6 (.A(rx_clk2_late5), .Y(rx_clk2_late6));
  wire rx_clk2_late7;
  BUFx2_ASAP7_75t_R rx_clk2_late_buffer7 (.A(rx_clk2_late6), .Y(rx_clk2_late7));
  wire rx_clk2_late8;
  BUFx2_ASAP7_75t_R rx_clk2_late_buffer8 (.A(rx_clk2_late7), .Y(rx_clk2_late8));
  wire rx_clk2_late9;
  BUFx2_ASAP7_75t_R rx_clk2_late_buffer9 (.A(rx_clk2_late8), .Y(rx_clk2_late9));
  wire rx_clk2_q0;
  wire rx_clk2_q1;
  wire rx_clk2_q2;
  wire rx_clk2_q3;
  DFFHQNx1_ASAP7_75t_R rx_clk2_flop0 (.CLK(rx_clk2_root), .D(rx_clk2_q3), .QN(rx_clk2_q0));
  DFFHQNx1_ASAP7_75t_R rx_clk2_flop1 (.CLK(rx_clk2_root), .D(rx_clk2_q0), .QN(rx_clk2_q1));
  DFFHQNx1_ASAP7_75t_R rx_clk2_flop2 (.CLK(rx_clk2_late9), .D(rx_clk2_q1), .QN(rx_clk2_q2));
  DFFHQNx1_ASAP7_75t_R rx_clk2_flop3 (.CLK(rx_clk2_late9), .D(rx_clk2_q2), .QN(rx_clk2_q3));

  // rx_clk3
  wire rx_clk3_root;
  BUFx4_ASAP7_75t_R rx_clk3_root_buffer (.A(rx_clk3), .Y(rx_clk3_root));
  wire rx_clk3_q0;
  wire rx_clk3_q1;
  wire rx_clk3_q2;
  wire rx_clk3_q3;
  DFFHQNx1_ASAP7_75t_R rx_clk3_flop0 (.CLK(rx_clk3_root), .D(rx_clk3_q3), .QN(rx_clk3_q0));
  DFFHQNx1_ASAP7_75t_R rx_clk3_flop1 (.CLK(rx_clk3_root), .D(rx_clk3_q0), .QN(rx_clk3_q1));
  DFFHQNx1_ASAP7_75t_R rx_clk3_flop2 (.CLK(rx_clk3_root), .D(rx_clk3_q1), .QN(rx_clk3_q2));
  DFFHQNx1_ASAP7_75t_R rx_clk3_flop3 (.CLK(rx_clk3_root), .D(rx_clk3_q2), .QN(rx_clk3_q3));

endmodule
