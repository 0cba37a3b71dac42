// deliberate bad input: 4 of 9 cell instances are SLVT (44%), over the 35% cap, so the audit must fail
// counted once per definition the share would be 2 of 6, so this also tests the walk through the hierarchy
module audit_slvt_lane (a, b, y);
  input a, b;
  output y;
  wire n1, n2;

  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(n1));
  NAND2xp5_ASAP7_75t_SL u_nand (.A(n1), .B(b), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(y));
endmodule

module audit_bad_slvt (a, b, clk, q);
  input a, b, clk;
  output q;
  wire y0, y1, n1, n2;

  audit_slvt_lane u_lane0 (.a(a), .b(b), .y(y0));
  audit_slvt_lane u_lane1 (.a(b), .b(a), .y(y1));
  NOR2xp67_ASAP7_75t_R u_nor (.A(y0), .B(y1), .Y(n1));
  INVx2_ASAP7_75t_R u_inv (.A(n1), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk), .D(n2), .QN(q));
  TAPCELL_ASAP7_75t_R u_tap ();
endmodule
