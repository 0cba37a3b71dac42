// deliberate bad input: an always block has no place in a gate-level netlist, so the audit stops with exit 2
module audit_bad_syntax (a, clk, q);
  input a, clk;
  output reg q;

  always @(posedge clk) q <= a;
endmodule
