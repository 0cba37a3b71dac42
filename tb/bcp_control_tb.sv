module bcp_control_tb;
  import bcp_tb_pkg::*;
  import bcp_db_pkg::*;
  import bcp_checker_pkg::*;

  // clocks and resets

  real period_ns = 1.1765;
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

  string test_name = "";
  int seed = 1;
  longint watchdog_cycles = 100000;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.1765;
    void'($value$plusargs("test=%s", test_name));
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
  end

  initial begin
    #0.001;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #5.0 pclk = ~pclk;
  end

  task automatic apb_edge();
    @(posedge pclk);
  endtask

  // bench state, as the tasks of the main bench use it

  bcp_db db;
  bcp_checker chk;
  longint cycle = 0;
  command_t cmdq[$];
  load_beat_t ldq[$];
  int dec_gap = 0;
  int ld_gap = 0;
  int ready_pct = 100;
  int next_tag = 1;
  bit core_checks = 0;
  bit imp_pending = 0;
  bit [127:0] imp_pending_data = 0;
  bit dec_busy = 0;
  bit dec_gap_loaded = 0;
  bit ld_busy = 0;
  bit ld_gap_loaded = 0;
  bit engine_running = 0;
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

  function automatic void vars_from_level(int level, ref int vars[$]);
    vars.delete();
    for (int x = 0; x < MAX_VARS; x++)
      if (chk.assigned[x] && chk.level_of[x] >= level)
        vars.push_back(x);
  endfunction

  `include "bcp_tb_control.svh"

  // ports sampled and driven once a cycle, as in the main bench

  always @(posedge clk) begin
    cycle++;
    if (chk != null)
      chk.cycle = cycle;
    if (cycle > watchdog_cycles)
      bench_fail($sformatf("watchdog: %0d cycles in test %s", cycle, test_name));

    if (rst_n === 1'b1 && core_checks) begin
      if ($isunknown({dec_ready, ld_ready, imp_valid}))
        bench_fail($sformatf("cycle %0d: dec_ready, ld_ready or imp_valid is unknown", cycle));
      if (engine_running && ld_ready === 1'b1)
        bench_fail($sformatf("cycle %0d: ld_ready high after RUN", cycle));

      if (imp_pending && (imp_valid !== 1'b1 || imp_data !== imp_pending_data))
        bench_fail($sformatf("cycle %0d: imp_valid or imp_data changed before the beat was taken", cycle));
      if (imp_valid === 1'b1 && imp_ready === 1'b1) begin
        if (chk == null)
          bench_fail("implication beat before any load");
        chk.on_beat(imp_data);
      end
      imp_pending = imp_valid === 1'b1 && imp_ready !== 1'b1;
      imp_pending_data = imp_data;

      if (dec_busy && dec_ready === 1'b1) begin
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

    imp_ready <= ($urandom_range(1, 100) <= ready_pct);
  end

  always @(negedge rst_n)
    engine_running = 0;

  `include "bcp_tb_tasks.svh"

  // dec_ready watched every cycle while a case holds it at an expected level
  bit ready_watch = 0;
  bit ready_expected = 0;
  string ready_where = "";

  always @(posedge clk)
    if (ready_watch && dec_ready !== ready_expected)
      bench_fail($sformatf("cycle %0d: dec_ready %b %s, expected %b", cycle, dec_ready, ready_where, ready_expected));

  task automatic case_begin(string name);
    bench_case = name;
    $display("CASE %s: start at cycle %0d", name, cycle);
  endtask

  task automatic case_pass(string result);
    $display("CASE %s: pass, %s", bench_case, result);
    bench_case = "";
  endtask

  // a failed check stops the run at the end of the time step, so later checks of that step print nothing
  task automatic check(bit ok, string what);
    if (bench_failed)
      return;
    if (!ok)
      bench_fail($sformatf("cycle %0d: check failed: %s", cycle, what));
    else
      $display("  check: %s", what);
  endtask

  task automatic expect_true(bit [10:0] literal, string where);
    if (!(chk.is_true(literal) && !chk.decided[literal[9:0]]))
      bench_fail($sformatf("%s: %s was not implied", where, lit_name(literal)));
  endtask

  // STATUS, CONFIG and the counters
  localparam int SNAPSHOT = 17;

  function automatic bit [11:0] snapshot_addr(int i);
    if (i < 2)
      return A_STATUS + 12'(4 * i);
    if (i < 13)
      return A_VISITS + 12'(4 * (i - 2));
    return A_BANK_VISITS0 + 12'(4 * (i - 13));
  endfunction

  task automatic snapshot(output bit [31:0] values[SNAPSHOT]);
    for (int i = 0; i < SNAPSHOT; i++)
      reg_read(snapshot_addr(i), values[i]);
  endtask

  // the database full: bank 3 holds no free entry, a = v(0, 1) has its only candidate in bank 3, and the
  // clause (a2, b2, z, z2) relinks into bank 2 or back into bank 0

  // CTRL.CLEAR after the error clears the counters and nothing else
  task automatic c_clear_error();
    bit [31:0] status, commands;
    int tag;

    case_begin("ctrl_clear_keeps_error");
    start_up();
    load_db("full");

    // the relink of a's watch finds bank 3 full
    chk.current_level = 1;
    push_cmd(cmd_assign(neg(v(0, 1)), 1));
    tag = push_fence();
    for (int waited = 0; !chk.error_seen; waited++) begin
      @(posedge clk);
      if (waited > 5000)
        bench_fail("no ERROR lane after a relink into a bank without a free entry");
    end
    check(chk.error_bank == 3, $sformatf("ERROR lane names bank %0d, expected 3", chk.error_bank));
    wait_cycles(20);
    reg_read(A_STATUS, status);
    check(status[ST_ERROR] && status[ST_RUNNING], $sformatf("STATUS 0x%02h after the ERROR lane, ERROR and RUNNING set", status));
    reg_read(A_COMMANDS, commands);
    check(commands != 0, $sformatf("COMMANDS reads %0d before CTRL.CLEAR", commands));

    // a held command, then the clear
    push_cmd(cmd_assign(pos(v(1, 1)), 1));
    ready_where = "after the ERROR lane";
    ready_expected = 0;
    ready_watch = 1;
    wait_cycles(20);
    reg_write(A_CTRL, 32'h2);
    reg_read(A_COMMANDS, commands);
    check(commands == 0, $sformatf("COMMANDS reads %0d after CTRL.CLEAR", commands));
    reg_read(A_STATUS, status);
    check(status[ST_ERROR], $sformatf("STATUS 0x%02h after CTRL.CLEAR, ERROR expected still set", status));
    wait_cycles(400);
    reg_read(A_STATUS, status);
    check(status[ST_ERROR], $sformatf("STATUS 0x%02h 400 cycles after CTRL.CLEAR, ERROR expected still set", status));
    ready_watch = 0;
    check(1, $sformatf("dec_ready low in every cycle from the ERROR lane to cycle %0d", cycle));
    check(cmdq.size() == 1, $sformatf("%0d commands held at the decision port", cmdq.size()));
    check(!chk.marker_seen(tag), "the fence ahead of the clear not answered");
    case_pass("STATUS.ERROR and the stop outlast CTRL.CLEAR");
  endtask

  // RUN outside the load state restarts the fewest free entries and nothing else
  task automatic c_run_restart();
    bit [31:0] earlier[SNAPSHOT], later[SNAPSHOT];
    int loaded[4], now[4], fewest[4], now_after[4], fewest_after[4];
    bit moved = 0;

    case_begin("ctrl_run_restarts_fewest");
    start_up();
    load_db("full");
    for (int b = 0; b < 4; b++)
      read_bank_free(b, loaded[b], fewest[b]);

    // a2's watch into bank 2 and back to bank 0
    chk.current_level = 1;
    push_cmd(cmd_assign(neg(v(0, 2)), 1));
    fence();
    clear_all();
    push_cmd(cmd_assign(neg(v(2, 2)), 1));
    fence();
    clear_all();
    wait_idle();

    snapshot(earlier);
    for (int b = 0; b < 4; b++) begin
      read_bank_free(b, now[b], fewest[b]);
      $display("  BANK_FREE%0d before RUN: now %0d, fewest %0d, %0d after the load", b, now[b], fewest[b], loaded[b]);
      moved |= fewest[b] < now[b];
    end
    check(moved, "a bank's fewest free entries below its free entries before RUN");
    check(earlier[0][ST_RUNNING] && !earlier[0][ST_LOAD] && !earlier[0][ST_ERROR],
          $sformatf("STATUS 0x%02h before RUN", earlier[0]));

    // the write, with dec_ready watched through it
    ready_where = "while RUN was written";
    ready_expected = 1;
    ready_watch = 1;
    reg_write(A_CTRL, 32'h1);
    wait_cycles(20);
    ready_watch = 0;
    check(1, "dec_ready high in every cycle of the write");

    for (int b = 0; b < 4; b++) begin
      read_bank_free(b, now_after[b], fewest_after[b]);
      check(now_after[b] == now[b], $sformatf("BANK_FREE%0d[8:0] reads %0d after RUN, %0d before", b, now_after[b], now[b]));
      check(fewest_after[b] == now[b], $sformatf("BANK_FREE%0d[24:16] reads %0d after RUN, %0d before, expected %0d",
                                                 b, fewest_after[b], fewest[b], now[b]));
    end
    snapshot(later);
    for (int i = 0; i < SNAPSHOT; i++)
      if (later[i] != earlier[i])
        check(0, $sformatf("register 0x%03h reads 0x%08h, was 0x%08h", snapshot_addr(i), later[i], earlier[i]));
    check(1, $sformatf("STATUS 0x%02h, CONFIG and the 15 counters as before RUN (COMMANDS %0d, BUSY_CYCLES %0d)",
                       later[0], later[10], later[12]));

    // the engine still answers, and the fewest count falls from its restart
    push_cmd(cmd_assign(neg(v(0, 2)), 1));
    fence();
    read_bank_free(2, now_after[2], fewest_after[2]);
    check(now_after[2] == now[2] - 1 && fewest_after[2] == now[2] - 1,
          $sformatf("BANK_FREE2 now %0d, fewest %0d after a relink into bank 2", now_after[2], fewest_after[2]));
    clear_all();
    push_cmd(cmd_assign(neg(v(1, 2)), 1, 1, neg(v(3, 70))));
    push_cmd(cmd_assign(neg(v(2, 2))));
    fence();
    expect_true(pos(v(0, 2)), "after RUN");
    check(1, $sformatf("%s implied by the clause that was relinked twice", lit_name(pos(v(0, 2)))));
    clear_all();
    check_counters("after RUN");
    case_pass("BANK_FREE[24:16] restarted in every bank, every other register unchanged");
  endtask

  // main sequence

  initial begin
    #0.002;
    void'($urandom(seed));
    case (test_name)
      "clear_error": c_clear_error();
      "run_restart": c_run_restart();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    if (!bench_failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
