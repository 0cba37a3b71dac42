  // the reserve database, as model/gen_cases.py places it
  localparam int RESERVE_BANK = 1;
  localparam int RESERVE_SKIPS = 24;
  localparam int RESERVE_GAPS = 16;
  localparam int RESERVE_DRAINS = 80;
  localparam int RESERVE_RACE_GAP = 4;

  function automatic int reserve_other(int j, int k);
    return v((RESERVE_BANK + 1 + j % 3) % 4, k);
  endfunction

  // every watch in exactly one list: the entries in use add up to two a clause
  task automatic expect_entries(string where);
    int used = 0;
    for (int b = 0; b < 4; b++) begin
      int now, fewest;
      read_bank_free(b, now, fewest);
      used += 2 * (256 - head_rows_dut) - now;
    end
    if (used != 2 * db.pointers.size())
      bench_fail($sformatf("%s: %0d entries in use over the four banks, %0d clauses", where, used, db.pointers.size()));
  endtask

  // Bank 1 is loaded to its usable entries and drained by relinks to one free entry. Then (x, y, r) relinks
  // into r at the gap that hands back, and y is implied, so r's walker must link the watch back. The insert
  // of (p, q, c, s) into c reaches bank 1 while the walk of r is still on its skips. Only the keep link may
  // take the last entry, and the insert must fall back to s.
  task automatic t_handback_reserve();
    int bank = RESERVE_BANK;
    int x = v((bank + 1) % 4, 10);
    int y = v((bank + 2) % 4, 10);
    int r = v(bank, 1);
    int p = v((bank + 3) % 4, 11);
    int q = v((bank + 2) % 4, 11);
    int c = v(bank, 11);
    int s = v((bank + 1) % 4, 11);
    int gap = -1;
    int free, fewest, tag, waited;
    longint handbacks0, handbacks1, race_cycle, error_cycle;
    bit [10:0] lits[$];

    case_begin("dir_handback_reserve");

    // gap that hands back
    for (int d = 0; d < RESERVE_GAPS && gap < 0; d++) begin
      read_counter(A_HANDBACKS, handbacks0);
      chk.current_level = 1;
      push_cmd(cmd_assign(neg(v((bank + 1) % 4, 20 + d)), 1));
      push_cmd(cmd_assign(neg(v(bank, 20 + d))), d);
      fence();
      read_counter(A_HANDBACKS, handbacks1);
      if (handbacks1 > handbacks0)
        gap = d;
      clear_all();
    end
    if (gap < 0)
      bench_fail($sformatf("no hand-back at gaps 0 to %0d", RESERVE_GAPS - 1));

    // drain bank 1 to one free entry
    read_bank_free(bank, free, fewest);
    if (free < 2 || free - 1 > RESERVE_DRAINS)
      bench_fail($sformatf("BANK_FREE%0d reads %0d before the drain", bank, free));
    for (int i = 0; i < free - 1; i++)
      lits.push_back(neg(reserve_other(i, 40 + i)));
    chk.current_level = 1;
    push_assigns(lits);
    fence();
    clear_all();
    read_bank_free(bank, free, fewest);
    if (free != 1 || chk.error_seen)
      bench_fail($sformatf("BANK_FREE%0d reads %0d after the drain, expected 1", bank, free));

    // blockers of r's list true
    lits.delete();
    for (int j = 0; j < RESERVE_SKIPS; j++)
      lits.push_back(pos(reserve_other(j, 2 + j / 3)));
    chk.current_level = 1;
    push_assigns(lits);
    fence();

    // the hand-back, and the insert that races its keep link
    read_counter(A_HANDBACKS, handbacks0);
    chk.current_level = 2;
    push_cmd(cmd_assign(neg(x), 1));
    push_cmd(cmd_assign(neg(r)), gap);
    push_cmd(cmd_assign(neg(p)), RESERVE_RACE_GAP);
    tag = push_fence();
    waited = 0;
    while (!chk.marker_seen(tag) && !chk.error_seen) begin
      @(posedge clk);
      if (++waited > 20000)
        bench_fail($sformatf("cycle %0d: no marker for tag %0d", cycle, tag));
    end
    if (chk.error_seen) begin
      error_cycle = cycle;
      race_cycle = sent_cycle(cmd_assign(neg(p)));
      read_bank_free(bank, free, fewest);
      bench_fail($sformatf("cycle %0d: ERROR lane (no free entry, bank %0d) %0d cycles after ASSIGN %s, with the hand-back at gap %0d and BANK_FREE%0d now %0d",
                           error_cycle, chk.error_bank, error_cycle - race_cycle, lit_name(neg(p)), gap, bank, free));
    end
    read_counter(A_HANDBACKS, handbacks1);
    if (handbacks1 == handbacks0)
      bench_fail($sformatf("no hand-back at gap %0d with bank %0d drained", gap, bank));
    expect_true(pos(y), "hand-back");
    read_bank_free(bank, free, fewest);
    if (free != 0)
      bench_fail($sformatf("BANK_FREE%0d reads %0d after the keep link, expected 0", bank, free));
    expect_entries("after the keep link");
    clear_all();

    // the kept watch, the skips behind it, and the insert that fell back to s
    chk.current_level = 1;
    push_cmd(cmd_assign(neg(y), 1, 1, neg(r)));
    fence();
    expect_true(pos(x), "the kept watch");
    for (int j = 0; j < RESERVE_SKIPS; j++)
      expect_true(pos(reserve_other(j, 2 + j / 3)), "a skip of r");
    clear_all();
    push_cmd(cmd_assign(neg(q), 1, 1, neg(c)));
    push_cmd(cmd_assign(neg(s)));
    fence();
    expect_true(pos(p), "the insert that fell back");
    clear_all();
    expect_entries("at the end");
    case_pass($sformatf("hand-back at gap %0d with one free entry, kept without an error, insert moved to bank %0d",
                        gap, (bank + 1) % 4));
  endtask

  task automatic relink_reserve();
    watchdog_cycles = cycle + 100000;
    ready_pct = 100;
    reload("reserve");
    t_handback_reserve();
    check_counters("reserve");
  endtask

  // random 5-SAT solved to its answer; a SAT answer is checked clause by clause, not by propagation
  task automatic workload_5sat();
    longint visits, window;
    int result_code;
    watchdog_cycles = cycle + 1500000;
    ready_pct = 100;
    reload("workload5");
    for (int i = 0; i < 1024; i++)
      trace_words[i] = 0;
    $readmemh("tests/cases/bench/workload5/trace.hex", trace_words);
    s_trace.delete();
    for (int i = 1; i <= int'(trace_words[0][15:0]); i++)
      s_trace.push_back(trace_words[i]);
    result_code = trace_words[0][29:28];
    if (result_code == 0)
      bench_fail("the trace of workload5 ends at its cap, not at an answer");

    // one level more than the trace, so that the search ends by its own answer
    s_event_cap = s_trace.size() + 1;
    s_num_vars = db.max_var + 1;
    clear_counters();
    s_first_cycle = -1;
    s_events = 0;
    s_conflicts = 0;
    s_decision.delete();
    s_flipped.delete();
    ctl_mode = CTL_SEARCH;
    s_state = S_DECIDE;
    while (s_state != S_DONE)
      @(posedge clk);
    ctl_mode = CTL_NONE;
    if (s_events != s_trace.size() || s_result != (result_code == 1 ? "sat" : "unsat"))
      bench_fail($sformatf("search ended %s after %0d levels, the model ends %s after %0d",
                           s_result, s_events, result_code == 1 ? "sat" : "unsat", s_trace.size()));

    // the answer itself
    if (s_result == "sat") begin
      if (chk.count_assigned() != s_num_vars)
        bench_fail($sformatf("SAT answer with %0d of %0d variables assigned", chk.count_assigned(), s_num_vars));
      foreach (db.pointers[i]) begin
        int pointer = db.pointers[i];
        bit satisfied = 0;
        for (int k = 0; k < db.clause_len[pointer]; k++)
          satisfied |= chk.is_true(db.clause_lit[pointer][k]);
        if (!satisfied)
          bench_fail($sformatf("clause %s %s is false under the SAT answer", ptr_name(pointer), db.clause_text(pointer)));
      end
    end

    read_counter(A_VISITS, visits);
    window = s_last_cycle - s_first_cycle;
    $display("workload5: %0d levels, %0d conflicts, %s, %0d visits in %0d cycles", s_events, s_conflicts, s_result,
             visits, window);
    $display("FIGURE watch_visits_per_kcycle_5sat %0d", visits * 1000 / window);
    for (int b = 0; b < 4; b++) begin
      int now, fewest;
      longint bank_visits;
      read_bank_free(b, now, fewest);
      read_counter(A_BANK_VISITS0 + 12'(4 * b), bank_visits);
      $display("bank %0d: %0d visits, %0d free entries now, %0d at the fewest", b, bank_visits, now, fewest);
    end
    check_counters("workload5");
  endtask

  // the peak database, as model/gen_cases.py places it
  localparam int PEAK_LONG = 120;
  localparam int PEAK_SHORT = 40;
  localparam int PEAK_BLOCKERS = 30;
  localparam int PEAK_GOAL = 3900;

  // the lists of v(bank, k) in all four banks walked by one level, from its first ASSIGN to the FENCE_DONE
  task automatic peak_walk(int k, int length, output longint cycles);
    bit [10:0] lits[$];
    int vars[$];
    longint skips, bank_visits;
    int tag;
    clear_counters();
    for (int b = 0; b < 4; b++)
      lits.push_back(neg(v(b, k)));
    chk.current_level = 2;
    push_assigns(lits);
    tag = push_fence();
    wait_tag(tag);
    cycles = cycle - sent_cycle(cmd_assign(lits[0], 1, 1, lits[1]));
    for (int b = 0; b < 4; b++) begin
      read_counter(A_BANK_VISITS0 + 12'(4 * b), bank_visits);
      if (bank_visits != length)
        bench_fail($sformatf("lists of %0d entries: BANK_VISITS%0d reads %0d", length, b, bank_visits));
    end
    read_counter(A_SKIPS, skips);
    if (skips != 4 * length)
      bench_fail($sformatf("lists of %0d entries: SKIPS reads %0d", length, skips));
    vars_from_level(2, vars);
    push_unassigns(vars);
    fence();
    chk.current_level = 1;
  endtask

  // The walks of the short lists end while every walker is still busy on the long ones, so the extra
  // entries of the long lists are visited with all four walkers busy, and their cycles are the difference.
  task automatic t_peak();
    bit [10:0] lits[$];
    longint long_cycles, short_cycles, rate;
    case_begin("dir_peak_four_walkers");
    for (int b = 0; b < 4; b++)
      for (int k = 10; k < 10 + PEAK_BLOCKERS; k++)
        lits.push_back(pos(v(b, k)));
    chk.current_level = 1;
    push_assigns(lits);
    fence();
    peak_walk(1, PEAK_LONG, long_cycles);
    peak_walk(2, PEAK_SHORT, short_cycles);
    rate = 4 * (PEAK_LONG - PEAK_SHORT) * 1000 / (long_cycles - short_cycles);
    $display("peak: lists of %0d entries in %0d cycles, of %0d entries in %0d cycles, %0d visits per 1000 cycles over the whole long walk",
             PEAK_LONG, long_cycles, PEAK_SHORT, short_cycles, 4 * PEAK_LONG * 1000 / long_cycles);
    $display("FIGURE peak_visits_per_kcycle %0d", rate);
    if (rate < PEAK_GOAL)
      bench_fail($sformatf("%0d visits in %0d cycles with all four walkers busy, %0d per 1000 cycles against %0d",
                           4 * (PEAK_LONG - PEAK_SHORT), long_cycles - short_cycles, rate, PEAK_GOAL));
    clear_all();
    case_pass($sformatf("%0d visits per 1000 cycles with all four walkers busy", rate));
  endtask

  task automatic directed_peak();
    watchdog_cycles = cycle + 50000;
    ready_pct = 100;
    reload("peak");
    t_peak();
    check_counters("peak");
  endtask
