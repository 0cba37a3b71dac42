// passing input: 7 of 20 cell instances are SLVT (exactly 35%) and no cell is on the removed list
(* top = 1 *)
module audit_good_netlist (clk, a, b, addr, q, rd_out);
  input clk, a, b;
  input [7:0] addr;
  output q;
  output [63:0] rd_out;
  wire [7:0] n;
  wire \u_pipe/stage[0] ;
  wire logic_0;

  assign logic_0 = 1'b0;

  // slvt combinational cells
  INVx1_ASAP7_75t_SL u_s0 (.A(a), .Y(n[0]));
  INVx2_ASAP7_75t_SL u_s1 (.A(b), .Y(n[1]));
  NAND2xp5_ASAP7_75t_SL u_s2 (.A(n[0]), .B(n[1]), .Y(n[2]));
  NOR2xp67_ASAP7_75t_SL u_s3 (.A(n[0]), .B(n[2]), .Y(n[3]));
  AOI22xp5_ASAP7_75t_SL u_s4 (.A1(n[0]), .A2(n[1]), .B1(n[2]), .B2(n[3]), .Y(n[4]));
  BUFx2_ASAP7_75t_SL u_s5 (.A(n[4]), .Y(n[5]));
  OAI21xp5_ASAP7_75t_SL u_s6 (.A1(n[5]), .A2(n[4]), .B(n[3]), .Y(n[6]));

  // rvt and lvt cells
  AO21x1_ASAP7_75t_R u_r0 (.A1(n[6]), .A2(a), .B(b), .Y(n[7]));
  AOI21xp5_ASAP7_75t_R u_r1 (.A1(n[7]), .A2(a), .B(b), .Y(\u_pipe/stage[0] ));
  NAND3x1_ASAP7_75t_L u_r2 (.A(a), .B(b), .C(clk), .Y());
  NOR3x1_ASAP7_75t_R u_r3 (.A(a), .B(b), .C(n[0]), .Y());
  OA21x2_ASAP7_75t_R u_r4 (.A1(a), .A2(b), .B(n[1]), .Y());
  AOI22x1_ASAP7_75t_L u_r5 (.A1(a), .A2(b), .B1(n[1]), .B2(n[2]), .Y());
  OAI22xp5_ASAP7_75t_R u_r6 (.A1(a), .A2(b), .B1(n[1]), .B2(n[2]), .Y());
  BUFx4f_ASAP7_75t_L u_r7 (.A(a), .Y());
  TIELOx1_ASAP7_75t_R u_r8 (.L());
  HB1xp67_ASAP7_75t_R u_r9 (.A(b), .Y());
  AND3x1_ASAP7_75t_R u_r10 (.A(a), .B(b), .C(n[2]), .Y());
  ICGx1_ASAP7_75t_R u_gate (.CLK(clk), .ENA(a), .SE(logic_0), .GCLK());
  DFFHQNx1_ASAP7_75t_L \u_pipe/reg_q (.CLK(clk), .D(\u_pipe/stage[0] ), .QN(q));

  // macro and physical-only cells, counted out
  fakeram_256x64 u_ram (
    .clk(clk),
    .addr_in(addr),
    .rd_out(rd_out),
    .we_in(logic_0),
    .ce_in(a),
    .wd_in({64{logic_0}}),
    .w_mask_in(64'h0)
  );
  TAPCELL_ASAP7_75t_R u_tap_0 ();
  FILLERxp5_ASAP7_75t_SL u_fill_0 ();
  DECAPx1_ASAP7_75t_SL u_decap_0 ();
endmodule
