// Clock trees with a late gated macro clock on core_clk
module clock_macro_case (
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

  // Gated RAM clock, three buffers behind the registers' root, on a RAM
  // that no register path joins
  wire core_clk_late0;
  BUFx2_ASAP7_75t_R core_clk_late_buffer0 (.A(core_clk_root), .Y(core_clk_late0));
  wire core_clk_late1;
  BUFx2_ASAP7_75t_R core_clk_late_buffer1 (.A(core_clk_late0), .Y(core_clk_late1));
  wire core_clk_late2;
  BUFx2_ASAP7_75t_R core_clk_late_buffer2 (.A(core_clk_late1), .Y(core_clk_late2));
  wire ram_gate_test;
  TIELOx1_ASAP7_75t_R ram_gate_tie (.L(ram_gate_test));
  wire ram_clk;
  ICGx1_ASAP7_75t_R ram_gate (.CLK(core_clk_late2), .ENA(core_clk_q0), .SE(ram_gate_test), .GCLK(ram_clk));
  fakeram7_128x64 ram (.clk(ram_clk), .ce_in(ram_gate_test), .we_in(ram_gate_test));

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
