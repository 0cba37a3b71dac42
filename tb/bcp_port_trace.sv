`ifdef BCP_PORT_TRACE

module bcp_port_trace (
  input logic         clk,
  input logic         rst_n,
  input logic         pclk,
  input logic         presetn,
  input logic         dec_valid,
  input logic         dec_ready,
  input logic [31:0]  dec_data,
  input logic         imp_valid,
  input logic         imp_ready,
  input logic [127:0] imp_data,
  input logic         ld_valid,
  input logic         ld_ready,
  input logic [11:0]  ld_addr,
  input logic [127:0] ld_data,
  input logic         psel,
  input logic         penable,
  input logic         pwrite,
  input logic [11:0]  paddr,
  input logic [31:0]  pwdata,
  input logic [31:0]  prdata,
  input logic         pready,
  input logic         pslverr,
  input logic         test_mode,
  input logic         scan_en,
  input logic [15:0]  scan_in,
  input logic [15:0]  scan_out
);

  int    fd = 0;
  bit    started = 0;
  string path;

  initial begin
    if ($value$plusargs("port_trace=%s", path)) begin
      fd = $fopen(path, "w");
      if (fd == 0)
        $fatal(1, "port trace: cannot open %s", path);
    end
  end

  // One line a cycle from the first release of rst_n, in port order. The ports are sampled at the falling
  // edge of clk, half a cycle from the edge at which the bench drives them and the core's outputs change.
  always @(negedge clk) begin
    if (fd != 0) begin
      started = started || rst_n === 1'b1;
      if (started)
        $fdisplay(fd, "%h", {clk, rst_n, pclk, presetn, dec_valid, dec_ready, dec_data, imp_valid, imp_ready, imp_data,
                             ld_valid, ld_ready, ld_addr, ld_data, psel, penable, pwrite, paddr, pwdata, prdata, pready,
                             pslverr, test_mode, scan_en, scan_in, scan_out});
    end
  end

  final begin
    if (fd != 0)
      $fclose(fd);
  end

endmodule

bind bcp_engine bcp_port_trace u_port_trace (.*);

`endif
