// deliberate bad input: one removed cell of each rule, so the audit must fail and count each rule once
module audit_bad_classes (a, b, c, d, clk, q);
  input a, b, c, d, clk;
  output q;
  wire n1, n2, n3;

  INVxp33_ASAP7_75t_R u_weak (.A(a), .Y(n1));
  AOI211x1_ASAP7_75t_L u_stack (.A1(n1), .A2(b), .B(c), .C(d), .Y(n2));
  BUFx2_ASAP7_75t_R u_buf (.A(n2), .Y(n3));
  DFFHQNx1_ASAP7_75t_SL u_fast_reg (.CLK(clk), .D(n3), .QN(q));
endmodule
