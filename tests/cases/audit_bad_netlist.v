// deliberate bad input: u_sel is OAI31xp67_ASAP7_75t_R, a removed cell, so the audit must fail
module audit_bad_netlist (a, b, c, d, clk, q);
  input a, b, c, d, clk;
  output q;
  wire n1, n2;

  NAND2xp5_ASAP7_75t_R u_nand (.A(a), .B(b), .Y(n1));
  OAI31xp67_ASAP7_75t_R u_sel (.A1(n1), .A2(c), .A3(d), .B(a), .Y(n2));
  DFFHQNx1_ASAP7_75t_R u_reg (.CLK(clk), .D(n2), .QN(q));
endmodule
