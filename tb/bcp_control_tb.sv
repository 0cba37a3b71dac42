module bcp_control_tb;
  string test_name = "";

  `include "bcp_engine_harness.svh"

  initial
    void'($value$plusargs("test=%s", test_name));

  // dec_ready watched every cycle while a case holds it at an expected level
  bit ready_watch = 0;
  bit ready_expected = 0;
  string ready_where = "";

  always @(posedge clk)
    if (ready_watch && dec_ready !== ready_expected)
      bench_fail($sformatf("cycle %0d: dec_ready %b %s, expected %b", cycle, dec_ready, ready_where, ready_expected));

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

  // a FLUSH taken in the cycle after a two-literal ASSIGN, while B's pass waits behind A's
  task automatic c_flush_after_assign();
    int free_vars[$];
    int x, y, tag;
    longint conflicts;

    case_begin("flush_after_two_literal_assign");
    start_up();
    load_db("basic");
    for (int index = 0; index < IMAGE_VARS && free_vars.size() < 4; index++)
      if (!db.used_var[index])
        free_vars.push_back(index);
    check(free_vars.size() == 4, $sformatf("%0d variables in no clause of the basic database", free_vars.size()));

    for (int new_level = 0; new_level < 2; new_level++) begin
      x = free_vars[2 * new_level];
      y = free_vars[2 * new_level + 1];

      // x false, y unassigned, the engine settled
      chk.current_level = 1;
      push_cmd(cmd_assign(neg(x), 1));
      fence();
      wait_idle();

      // ASSIGN x y and FLUSH on consecutive edges
      conflicts = chk.n_conflicts;
      push_cmd(cmd_assign(pos(x), 1'(new_level), 1, pos(y)));
      tag = push_flush();
      wait_tag(tag);
      check(chk.n_conflicts == conflicts + 1,
            $sformatf("%0d CONFLICT lanes for A = %s before FLUSH_DONE", chk.n_conflicts - conflicts, lit_name(pos(x))));

      // B must have been written, so its other value meets a conflict
      conflicts = chk.n_conflicts;
      push_cmd(cmd_assign(neg(y)));
      fence();
      check(chk.n_conflicts == conflicts + 1,
            $sformatf("ASSIGN %s after FLUSH_DONE: %0d CONFLICT lanes, so B = %s was written (new-level bit %0d)",
                      lit_name(neg(y)), chk.n_conflicts - conflicts, lit_name(pos(y)), new_level));
      clear_all();
    end
    check_counters("after the flushes");
    case_pass("an ASSIGN whose A has been dispatched writes B too when a FLUSH follows it at once");
  endtask

  // main sequence

  initial begin
    #0.002;
    void'($urandom(seed));
    case (test_name)
      "clear_error": c_clear_error();
      "run_restart": c_run_restart();
      "flush_after_assign": c_flush_after_assign();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    if (!bench_failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
