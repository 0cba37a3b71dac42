module bcp_apb_master
  import bcp_tb_pkg::*;
(
  input  logic        pclk,
  input  logic        clk,
  input  logic        test_mode,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  bit busy = 0;
  bit check_enable = 0;
  realtime last_end_time = 0;

  initial begin
    psel = 0;
    penable = 0;
    pwrite = 0;
    paddr = 0;
    pwdata = 0;
  end

  // in test mode the transfers are timed on clk
  task automatic next_edge();
    if (test_mode)
      @(posedge clk or negedge presetn);
    else
      @(posedge pclk or negedge presetn);
  endtask

  // one transfer; it is abandoned when presetn falls
  task automatic access(input bit write, input bit [11:0] addr, input bit [31:0] wdata,
                        output bit [31:0] rdata, output bit err, output bit abandoned);
    int waited = 0;
    rdata = 0;
    err = 0;
    abandoned = 0;
    while (busy)
      if (test_mode)
        @(posedge clk);
      else
        @(posedge pclk);
    busy = 1;
    if (!presetn) begin
      abandoned = 1;
      busy = 0;
      return;
    end
    psel <= 1;
    penable <= 0;
    pwrite <= write;
    paddr <= addr;
    pwdata <= write ? wdata : 32'd0;
    next_edge();
    if (presetn) begin
      penable <= 1;
      forever begin
        next_edge();
        if (!presetn)
          break;
        if (pready === 1'b1) begin
          rdata = prdata;
          err = pslverr;
          last_end_time = $realtime;
          break;
        end
        waited++;
        if (waited > 200)
          bench_fail($sformatf("APB %s of 0x%03h: no pready after 200 cycles", write ? "write" : "read", addr));
      end
    end
    if (!presetn) begin
      psel = 0;
      penable = 0;
      abandoned = 1;
    end else begin
      psel <= 0;
      penable <= 0;
      if (err && !write && rdata != 0)
        bench_fail($sformatf("APB read of 0x%03h ended with pslverr but read 0x%08h", addr, rdata));
    end
    busy = 0;
  endtask

  // pready and pslverr fall with presetn and stay low in reset
  always @(negedge presetn) begin
    #0.01;
    if (check_enable && !presetn && (pready !== 1'b0 || pslverr !== 1'b0))
      bench_fail("pready or pslverr still high 10 ps after presetn fell");
  end

  always @(posedge pclk) begin
    if (check_enable && !presetn && (pready !== 1'b0 || pslverr !== 1'b0))
      bench_fail("pready or pslverr high during presetn");
    if (check_enable && presetn === 1'b1 && $isunknown({pready, pslverr}))
      bench_fail("pready or pslverr unknown");
    if (check_enable && presetn === 1'b1 && pready === 1'b1 && penable && $isunknown(prdata))
      bench_fail($sformatf("prdata unknown at the end of an access to 0x%03h", paddr));
  end

endmodule
