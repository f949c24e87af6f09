// Clock trees with two held-word gates behind a datapath gate on core_clk
module clock_nested_case (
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

  // Datapath gate with one buffer below it
  wire gate_test;
  TIELOx1_ASAP7_75t_R gate_tie (.L(gate_test));
  wire datapath_gclk;
  ICGx1_ASAP7_75t_R datapath_gate (.CLK(core_clk_root), .ENA(core_clk_q0), .SE(gate_test), .GCLK(datapath_gclk));
  wire datapath_clk;
  BUFx4_ASAP7_75t_R datapath_buffer (.A(datapath_gclk), .Y(datapath_clk));
  wire datapath_q0;
  wire datapath_q1;
  wire datapath_q2;
  wire datapath_q3;
  DFFHQNx1_ASAP7_75t_R datapath_flop0 (.CLK(datapath_clk), .D(datapath_q3), .QN(datapath_q0));
  DFFHQNx1_ASAP7_75t_R datapath_flop1 (.CLK(datapath_clk), .D(datapath_q0), .QN(datapath_q1));
  DFFHQNx1_ASAP7_75t_R datapath_flop2 (.CLK(datapath_clk), .D(datapath_q1), .QN(datapath_q2));
  DFFHQNx1_ASAP7_75t_R datapath_flop3 (.CLK(datapath_clk), .D(datapath_q2), .QN(datapath_q3));

  // Held-word gate A drives its flops straight, with no tree below it
  wire held_a_clk;
  ICGx1_ASAP7_75t_R held_a_gate (.CLK(datapath_clk), .ENA(core_clk_q1), .SE(gate_test), .GCLK(held_a_clk));
  wire held_a_q0;
  wire held_a_q1;
  wire held_a_q2;
  wire held_a_q3;
  DFFHQNx1_ASAP7_75t_R held_a_flop0 (.CLK(held_a_clk), .D(held_a_q0), .QN(held_a_q0));
  DFFHQNx1_ASAP7_75t_R held_a_flop1 (.CLK(held_a_clk), .D(held_a_q1), .QN(held_a_q1));
  DFFHQNx1_ASAP7_75t_R held_a_flop2 (.CLK(held_a_clk), .D(held_a_q2), .QN(held_a_q2));
  DFFHQNx1_ASAP7_75t_R held_a_flop3 (.CLK(held_a_clk), .D(held_a_q3), .QN(held_a_q3));

  // Held-word gate B reaches its flops through twelve buffers
  wire held_b_gclk;
  ICGx1_ASAP7_75t_R held_b_gate (.CLK(datapath_clk), .ENA(core_clk_q2), .SE(gate_test), .GCLK(held_b_gclk));
  wire held_b_late0;
  BUFx2_ASAP7_75t_R held_b_late_buffer0 (.A(held_b_gclk), .Y(held_b_late0));
  wire held_b_late1;
  BUFx2_ASAP7_75t_R held_b_late_buffer1 (.A(held_b_late0), .Y(held_b_late1));
  wire held_b_late2;
  BUFx2_ASAP7_75t_R held_b_late_buffer2 (.A(held_b_late1), .Y(held_b_late2));
  wire held_b_late3;
  BUFx2_ASAP7_75t_R held_b_late_buffer3 (.A(held_b_late2), .Y(held_b_late3));
  wire held_b_late4;
  BUFx2_ASAP7_75t_R held_b_late_buffer4 (.A(held_b_late3), .Y(held_b_late4));
  wire held_b_late5;
  BUFx2_ASAP7_75t_R held_b_late_buffer5 (.A(held_b_late4), .Y(held_b_late5));
  wire held_b_late6;
  BUFx2_ASAP7_75t_R held_b_late_buffer6 (.A(held_b_late5), .Y(held_b_late6));
  wire held_b_late7;
  BUFx2_ASAP7_75t_R held_b_late_buffer7 (.A(held_b_late6), .Y(held_b_late7));
  wire held_b_late8;
  BUFx2_ASAP7_75t_R held_b_late_buffer8 (.A(held_b_late7), .Y(held_b_late8));
  wire held_b_late9;
  BUFx2_ASAP7_75t_R held_b_late_buffer9 (.A(held_b_late8), .Y(held_b_late9));
  wire held_b_late10;
  BUFx2_ASAP7_75t_R held_b_late_buffer10 (.A(held_b_late9), .Y(held_b_late10));
  wire held_b_late11;
  BUFx2_ASAP7_75t_R held_b_late_buffer11 (.A(held_b_late10), .Y(held_b_late11));
  wire held_b_q0;
  wire held_b_q1;
  wire held_b_q2;
  wire held_b_q3;
  DFFHQNx1_ASAP7_75t_R held_b_flop0 (.CLK(held_b_late11), .D(held_b_q0), .QN(held_b_q0));
  DFFHQNx1_ASAP7_75t_R held_b_flop1 (.CLK(held_b_late11), .D(held_b_q1), .QN(held_b_q1));
  DFFHQNx1_ASAP7_75t_R held_b_flop2 (.CLK(held_b_late11), .D(held_b_q2), .QN(held_b_q2));
  DFFHQNx1_ASAP7_75t_R held_b_flop3 (.CLK(held_b_late11), .D(held_b_q3), .QN(held_b_q3));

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
  wire rx_clk2_q0;
  wire rx_clk2_q1;
  wire rx_clk2_q2;
  wire rx_clk2_q3;
  DFFHQNx1_ASAP7_75t_R rx_clk2_flop0 (.CLK(rx_clk2_root), .D(rx_clk2_q3), .QN(rx_clk2_q0));
  DFFHQNx1_ASAP7_75t_R rx_clk2_flop1 (.CLK(rx_clk2_root), .D(rx_clk2_q0), .QN(rx_clk2_q1));
  DFFHQNx1_ASAP7_75t_R rx_clk2_flop2 (.CLK(rx_clk2_root), .D(rx_clk2_q1), .QN(rx_clk2_q2));
  DFFHQNx1_ASAP7_75t_R rx_clk2_flop3 (.CLK(rx_clk2_root), .D(rx_clk2_q2), .QN(rx_clk2_q3));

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
