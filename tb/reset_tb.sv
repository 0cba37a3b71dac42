`timescale 1ns/1ps

module reset_tb;

  localparam real CLK_NS = 1.1765;
  localparam real PCLK_NS = 10.0;
  localparam real RESET_NS = 40.0;
  localparam int CONTROLS = 5;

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
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  bcp_engine dut (.*);

  always #(CLK_NS / 2) clk = ~clk;

  // pclk is asynchronous to clk; its phase keeps its edges off the falling edges of clk
  initial begin
    #3.1;
    forever #(PCLK_NS / 2) pclk = ~pclk;
  end

  wire [CONTROLS-1:0] controls = {dec_ready, imp_valid, ld_ready, pready, pslverr};
  wire [CONTROLS-1:0] core_gated = 5'b11100;
  wire [CONTROLS-1:0] apb_gated = 5'b00011;
  string names [CONTROLS] = '{"pslverr", "pready", "ld_ready", "imp_valid", "dec_ready"};

  int   cycles = 400;
  int   failures = 0;
  int   unknown [CONTROLS];
  int   high_during_reset [CONTROLS];
  int   ld_ready_cycle = -1;
  bit   core_released = 1'b0;
  bit   apb_released = 1'b0;
  int   after = 0;
  real  core_release_ns;
  real  apb_release_ns;

  // both resets at their minimum length, overlapping, each asserted between clock edges
  initial begin
    #5.3 rst_n = 1'b0;
    #RESET_NS rst_n = 1'b1;
    core_release_ns = $realtime;
    core_released = 1'b1;
  end

  initial begin
    #12.7 presetn = 1'b0;
    #RESET_NS presetn = 1'b1;
    apb_release_ns = $realtime;
    apb_released = 1'b1;
  end

  // the gated outputs must be low 10 ps after their reset falls
  always @(negedge rst_n) begin
    #0.01;
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if (core_gated[bit_index] && controls[bit_index] !== 1'b0) high_during_reset[bit_index]++;
    end
  end

  always @(negedge presetn) begin
    #0.01;
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if (apb_gated[bit_index] && controls[bit_index] !== 1'b0) high_during_reset[bit_index]++;
    end
  end

  // sampled once a clk cycle, at its falling edge
  always @(negedge clk) begin
    for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
      if (!rst_n && core_gated[bit_index] && controls[bit_index] !== 1'b0) high_during_reset[bit_index]++;
      if (!presetn && apb_gated[bit_index] && controls[bit_index] !== 1'b0) high_during_reset[bit_index]++;
    end
    if (core_released && apb_released) begin
      for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
        if ($isunknown(controls[bit_index])) begin
          if (unknown[bit_index] == 0) begin
            $display("%0.3f ns: %s is %b, %0d cycles after both resets", $realtime, names[bit_index],
                     controls[bit_index], after);
          end
          unknown[bit_index]++;
        end
      end
      after++;
    end
  end

  always @(posedge clk) begin
    if (core_released && ld_ready_cycle < 0 && ld_ready === 1'b1) begin
      ld_ready_cycle = int'(($realtime - core_release_ns) / CLK_NS + 0.999);
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    wait (core_released && apb_released);
    wait (after == cycles);

    $display("resets: rst_n low %0.3f to %0.3f ns, presetn low %0.3f to %0.3f ns, %0d cycles sampled after both",
             core_release_ns - RESET_NS, core_release_ns, apb_release_ns - RESET_NS, apb_release_ns, cycles);
    for (int bit_index = CONTROLS - 1; bit_index >= 0; bit_index--) begin
      if (unknown[bit_index] > 0 || high_during_reset[bit_index] > 0) begin
        $error("%s FAIL: unknown in %0d of %0d cycles after reset, not low in %0d samples during its reset",
               names[bit_index], unknown[bit_index], cycles, high_during_reset[bit_index]);
        failures++;
      end else begin
        $display("%s PASS: known in all %0d cycles after reset, low during its reset, now %b", names[bit_index],
                 cycles, controls[bit_index]);
      end
    end
    if (ld_ready_cycle < 0 || ld_ready_cycle > 8) begin
      $error("ld_ready FAIL: did not rise within 8 cycles of the release of rst_n");
      failures++;
    end else begin
      $display("ld_ready rose %0d cycles after the release of rst_n", ld_ready_cycle);
    end
    $display("unknown bits now: imp_data %0d, prdata %0d", $countbits(imp_data, 'x, 'z),
             $countbits(prdata, 'x, 'z));

    if (failures == 0) $display("RESET PASS");
    else $display("RESET FAIL: %0d checks", failures);
    $finish;
  end

endmodule
