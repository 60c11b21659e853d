module vt_slvt_heavy (a, b, clk, y);
  input a, b, clk;
  output y;
  wire n1, n2, n3, n4, n5, n6;
  INVx1_ASAP7_75t_SL u_inv_0 (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_SL u_nand_0 (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf_0 (.A(n2), .Y(n3));
  INVx1_ASAP7_75t_L u_inv_1 (.A(n3), .Y(n4));
  NOR2x1_ASAP7_75t_L u_nor_0 (.A(n4), .B(a), .Y(n5));
  BUFx2_ASAP7_75t_L u_buf_1 (.A(n5), .Y(n6));
  DFFHQNx1_ASAP7_75t_L u_flop_0 (.CLK(clk), .D(n6), .QN(y));
  TAPCELL_ASAP7_75t_L u_tap_0 ();
  TAPCELL_ASAP7_75t_L u_tap_1 ();
  TAPCELL_ASAP7_75t_L u_tap_2 ();
endmodule
