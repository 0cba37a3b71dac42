`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  `include "gate_ports.svh"

  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    pclk = 1'b0;
    presetn = 1'b1;
    dec_valid = 1'b0;
    dec_data = '0;
    imp_ready = 1'b0;
    ld_valid = 1'b0;
    ld_addr = '0;
    ld_data = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
  end

  bcp_engine dut (.*);

  always #(PERIOD_NS / 2) clk = ~clk;

  int          length [CHAINS];
  bit          inverted [CHAINS];
  int          window = 2048;
  int          seed = 1;
  int          cycles;
  bit          pattern [CHAINS][$];
  logic [15:0] seen [$];

  // xorshift32, one stream per chain
  function automatic bit [31:0] step(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic bit leaves_at(int chain, int offset, bit invert);
    for (int t = offset; t < cycles; t++) begin
      if (seen[t][chain] !== (pattern[chain][t - offset] ^ invert)) return 1'b0;
    end
    return 1'b1;
  endfunction

  initial begin
    int chains;
    automatic int longest = 0;
    automatic int failed = 0;

    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "SCAN FAIL: +chains must give %0d chains", CHAINS);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int invert;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), invert)) begin
        $fatal(1, "SCAN FAIL: no length or inversion for chain %0d", chain);
      end
      inverted[chain] = invert[0];
      longest = length[chain] > longest ? length[chain] : longest;
    end
    void'($value$plusargs("window=%d", window));
    void'($value$plusargs("seed=%d", seed));
    cycles = longest + window;

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic bit [31:0] state = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (chain * 32'h85ebca6b);
      if (state == 0) state = 1;
      for (int t = 0; t < cycles; t++) begin
        state = step(state);
        pattern[chain].push_back(state[16]);
      end
    end

    // shift: drive after each rising edge, sample at the falling edge before the next drive
    for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][0];
    #1 seen.push_back(scan_out);
    for (int t = 1; t <= cycles; t++) begin
      @(negedge clk);
      seen.push_back(scan_out);
      if (t < cycles) begin
        for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern[chain][t];
      end
    end

    // a bit shifted in before rising edge t leaves at sample t + length
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int wrong = 0;
      automatic int unknown = 0;
      automatic int first_known = -1;
      for (int t = 0; t < cycles; t++) begin
        if (first_known < 0 && !$isunknown(seen[t][chain])) first_known = t;
      end
      for (int t = length[chain]; t < cycles; t++) begin
        if ($isunknown(seen[t][chain])) unknown++;
        else if (seen[t][chain] !== (pattern[chain][t - length[chain]] ^ inverted[chain])) wrong++;
      end
      if (wrong == 0 && unknown == 0) begin
        $display("chain %2d PASS: %0d flops, %s, %0d bits checked, first known bit after %0d shifts", chain,
                 length[chain], inverted[chain] ? "inverting" : "not inverting", cycles - length[chain], first_known);
      end else begin
        automatic string found = "no other length or polarity matches";
        for (int offset = 1; offset < cycles - window / 2; offset++) begin
          for (int invert = 0; invert < 2; invert++) begin
            if (offset != length[chain] || invert != inverted[chain]) begin
              if (leaves_at(chain, offset, invert)) begin
                found = $sformatf("the pattern leaves after %0d shifts, %s", offset,
                                  invert ? "inverted" : "not inverted");
              end
            end
          end
        end
        $error("chain %2d FAIL: %0d wrong and %0d unknown of %0d bits, expected %0d flops %s; %s", chain, wrong,
               unknown, cycles - length[chain], length[chain], inverted[chain] ? "inverting" : "not inverting", found);
        failed++;
      end
    end

    if (failed == 0) $display("SCAN PASS");
    else $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
