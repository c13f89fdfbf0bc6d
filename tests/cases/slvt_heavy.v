// A small netlist in which four of six cells are SLVT. The Vt share check must fail on it:
//   tclsh scripts/vt_share.tcl tests/cases/slvt_heavy.v
module slvt_heavy (input a, input b, input clk, output y);
  wire n1, n2, n3, n4;
  NAND2xp5_ASAP7_75t_SL u_nand (.A(a), .B(b), .Y(n1));
  INVx1_ASAP7_75t_SL u_inv (.A(n1), .Y(n2));
  BUFx2_ASAP7_75t_SL u_buf (.A(n2), .Y(n3));
  XOR2xp5_ASAP7_75t_SL u_xor (.A(n3), .B(a), .Y(n4));
  DFFHQNx1_ASAP7_75t_L u_flop (.CLK(clk), .D(n4), .QN(y));
  TIELOx1_ASAP7_75t_L u_tie ();
  TAPCELL_ASAP7_75t_L u_tap ();
endmodule
