module bcp_tb;
  import bcp_tb_pkg::*;
  import bcp_db_pkg::*;
  import bcp_checker_pkg::*;

  // clocks and resets

  real period_ns = 1.1765;
  real pclk_phase_ns = 3.3;
  logic clk = 0;
  logic pclk = 0;
  logic rst_n = 0;
  logic presetn = 0;

  // ports

  logic         dec_valid = 0;
  logic         dec_ready;
  logic [31:0]  dec_data = 0;
  logic         imp_valid;
  logic         imp_ready = 0;
  logic [127:0] imp_data;
  logic         ld_valid = 0;
  logic         ld_ready;
  logic [11:0]  ld_addr = 0;
  logic [127:0] ld_data = 0;
  logic         psel;
  logic         penable;
  logic         pwrite;
  logic [11:0]  paddr;
  logic [31:0]  pwdata;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [15:0]  scan_in = 0;
  logic [15:0]  scan_out;

  bcp_engine dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .imp_valid(imp_valid),
    .imp_ready(imp_ready),
    .imp_data(imp_data),
    .ld_valid(ld_valid),
    .ld_ready(ld_ready),
    .ld_addr(ld_addr),
    .ld_data(ld_data),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  bcp_apb_master apb (
    .pclk(pclk),
    .clk(clk),
    .test_mode(test_mode),
    .presetn(presetn),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr)
  );

  // run settings

  string test_name = "directed";
  int seed = 1;
  longint watchdog_cycles = 400000;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.1765;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed + 3));
    pclk_phase_ns = 1.0 + $urandom_range(0, 8000) / 1000.0;
  end

  initial begin
    #0.001;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk can be parked at a level, which only test mode allows
  bit pclk_parked = 0;
  bit pclk_level = 0;

  initial begin
    #0.001;
    #(pclk_phase_ns);
    forever begin
      #5.0;
      pclk = pclk_parked ? pclk_level : ~pclk;
    end
  end

  // in test mode the APB side runs on clk, and so does every APB access of the bench
  task automatic apb_edge();
    if (test_mode)
      @(posedge clk);
    else
      @(posedge pclk);
  endtask

  // shared bench state

  bcp_db db;
  bcp_checker chk;
  longint cycle = 0;
  command_t cmdq[$];
  load_beat_t ldq[$];
  int dec_gap = 0;
  int ld_gap = 0;
  int ready_pct = 100;
  int stall_cycles = 0;
  bit [31:0] log_word[$];
  longint log_cycle[$];
  int next_tag = 1;
  bit core_checks = 0;
  bit imp_pending = 0;
  bit [127:0] imp_pending_data = 0;
  bit dec_busy = 0;
  bit dec_gap_loaded = 0;
  bit ld_busy = 0;
  bit ld_gap_loaded = 0;
  longint release_cycle = 0;
  int reset_edges = 0;
  bit engine_running = 0;
  bit ld_release_check = 0;
  int num_vars_dut = IMAGE_VARS;
  int head_rows_dut = (IMAGE_VARS + 13) / 14;

  bit [127:0] img_clause [0:1023];
  bit [63:0] img_watch [0:1023];

  function automatic int new_tag();
    next_tag = (next_tag % 65535) + 1;
    return next_tag;
  endfunction

  function automatic void push_cmd(bit [31:0] word, int gap = 0);
    command_t c;
    c.word = word;
    c.gap = gap;
    cmdq.push_back(c);
  endfunction

  // assigns of a literal list, two a command, the first with the new-level bit
  function automatic void push_assigns(bit [10:0] lits[$], bit new_level = 1, int gap = 0);
    for (int i = 0; i < lits.size(); i += 2) begin
      if (i + 1 < lits.size())
        push_cmd(cmd_assign(lits[i], new_level && i == 0, 1, lits[i + 1]), gap);
      else
        push_cmd(cmd_assign(lits[i], new_level && i == 0), gap);
    end
  endfunction

  function automatic void push_unassigns(int vars[$], int gap = 0);
    for (int i = 0; i < vars.size(); i += 2) begin
      if (i + 1 < vars.size())
        push_cmd(cmd_unassign(vars[i], 1, vars[i + 1]), gap);
      else
        push_cmd(cmd_unassign(vars[i]), gap);
    end
  endfunction

  function automatic int push_fence(int gap = 0);
    int tag = new_tag();
    push_cmd(cmd_fence(16'(tag)), gap);
    return tag;
  endfunction

  function automatic int push_flush(int gap = 0);
    int tag = new_tag();
    push_cmd(cmd_flush(16'(tag)), gap);
    return tag;
  endfunction

  // variables of the view at or above a level
  function automatic void vars_from_level(int level, ref int vars[$]);
    vars.delete();
    for (int x = 0; x < MAX_VARS; x++)
      if (chk.assigned[x] && chk.level_of[x] >= level)
        vars.push_back(x);
  endfunction

  // clk domain: sample both ports, run the controllers, drive the next cycle

  `include "bcp_tb_control.svh"

  always @(posedge clk) begin
    cycle++;
    if (cycle == 1)
      void'($urandom(seed + 1));
    if (chk != null)
      chk.cycle = cycle;
    if (cycle > watchdog_cycles)
      bench_fail($sformatf("watchdog: %0d cycles in test %s", cycle, test_name));

    // the edge at which rst_n falls is left to the asynchronous check below
    reset_edges = rst_n === 1'b1 ? 0 : reset_edges + 1;
    if (core_checks && rst_n !== 1'b1 && reset_edges > 1) begin
      if (dec_ready !== 1'b0 || ld_ready !== 1'b0 || imp_valid !== 1'b0)
        bench_fail($sformatf("cycle %0d: in core reset dec_ready %b ld_ready %b imp_valid %b", cycle, dec_ready, ld_ready, imp_valid));
    end

    if (rst_n === 1'b1 && core_checks) begin
      if ($isunknown({dec_ready, ld_ready, imp_valid}))
        bench_fail($sformatf("cycle %0d: dec_ready, ld_ready or imp_valid is unknown", cycle));
      if (engine_running && ld_ready === 1'b1)
        bench_fail($sformatf("cycle %0d: ld_ready high after RUN", cycle));
      if (dec_ready === 1'b1 && ld_ready === 1'b1)
        bench_fail($sformatf("cycle %0d: dec_ready and ld_ready are high together", cycle));
      if (ld_release_check && ld_ready !== 1'b1 && cycle - release_cycle > 8)
        bench_fail($sformatf("cycle %0d: ld_ready still low 8 cycles after the core reset", cycle));
      if (ld_ready === 1'b1)
        ld_release_check = 0;

      // a beat that was not taken must be held
      if (imp_pending && (imp_valid !== 1'b1 || imp_data !== imp_pending_data))
        bench_fail($sformatf("cycle %0d: imp_valid or imp_data changed before the beat was taken", cycle));
      if (imp_valid === 1'b1 && $isunknown(imp_data))
        bench_fail($sformatf("cycle %0d: imp_data has unknown bits in a valid beat", cycle));
      if (imp_valid === 1'b1 && imp_ready === 1'b1) begin
        if (chk == null)
          bench_fail("implication beat before any load");
        chk.on_beat(imp_data);
      end
      imp_pending = imp_valid === 1'b1 && imp_ready !== 1'b1;
      imp_pending_data = imp_data;

      if (dec_busy && dec_ready === 1'b1) begin
        log_word.push_back(dec_data);
        log_cycle.push_back(cycle);
        if (log_word.size() > 64) begin
          void'(log_word.pop_front());
          void'(log_cycle.pop_front());
        end
        if (ctl_mode == CTL_SEARCH && s_first_cycle < 0)
          s_first_cycle = cycle;
        chk.on_command(dec_data);
        void'(cmdq.pop_front());
        dec_busy = 0;
        dec_gap_loaded = 0;
      end
      if (ld_busy && ld_ready === 1'b1) begin
        void'(ldq.pop_front());
        ld_busy = 0;
        ld_gap_loaded = 0;
      end

      control_step();
    end else
      imp_pending = 0;

    // decision port
    if (!dec_busy) begin
      if (cmdq.size()) begin
        if (!dec_gap_loaded) begin
          dec_gap = cmdq[0].gap;
          dec_gap_loaded = 1;
        end
        if (dec_gap == 0) begin
          dec_valid <= 1;
          dec_data <= cmdq[0].word;
          dec_busy = 1;
        end else begin
          dec_valid <= 0;
          dec_gap--;
        end
      end else
        dec_valid <= 0;
    end

    // load port
    if (!ld_busy) begin
      if (ldq.size()) begin
        if (!ld_gap_loaded) begin
          ld_gap = ldq[0].gap;
          ld_gap_loaded = 1;
        end
        if (ld_gap == 0) begin
          ld_valid <= 1;
          ld_addr <= ldq[0].addr;
          ld_data <= ldq[0].data;
          ld_busy = 1;
        end else begin
          ld_valid <= 0;
          ld_gap--;
        end
      end else
        ld_valid <= 0;
    end

    // implication port back-pressure
    if (stall_cycles > 0) begin
      stall_cycles--;
      imp_ready <= 0;
    end else
      imp_ready <= ($urandom_range(1, 100) <= ready_pct);
  end

  // readies fall at once with rst_n
  always @(negedge rst_n) begin
    #0.01;
    if (core_checks && rst_n === 1'b0 && (dec_ready !== 1'b0 || ld_ready !== 1'b0 || imp_valid !== 1'b0))
      bench_fail("dec_ready, ld_ready or imp_valid still high 10 ps after rst_n fell");
  end

  always @(negedge rst_n)
    engine_running = 0;

  always @(posedge rst_n) begin
    release_cycle = cycle;
    ld_release_check = core_checks;
  end

  `include "bcp_tb_tasks.svh"
  `include "bcp_tb_tests.svh"
  `include "bcp_tb_cases.svh"
  `include "bcp_tb_mutant_cases.svh"
  `include "bcp_tb_capacity_cases.svh"

  // main sequence

  initial begin
    bit ok;
    rst_n = 0;
    presetn = 0;
    #0.002;
    void'($urandom(seed));
    case (test_name)
      "directed": begin
        test_directed();
        directed_peak();
      end
      "relink": begin
        test_relink();
        relink_reserve();
        relink_capacity();
      end
      "errors": test_errors();
      "random": test_random();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "reset_both": test_reset_both();
      "workload": begin
        test_workload();
        workload_5sat();
      end
      "table": test_table();
      "testmode": test_testmode();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    if (!bench_failed) begin
      $display("checks: %0d closures compared, %0d fences without a closure check, %0d beats, %0d cycles",
               chk.closure_checks, chk.closure_skips, chk.n_beats, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
