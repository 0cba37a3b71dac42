  // variables of the directed databases, as model/gen_cases.py places them

  localparam int VA = 4;
  localparam int VB = 5;
  localparam int VC = 6;
  localparam int VA1 = 8;
  localparam int VB1 = 9;
  localparam int VD1 = 10;
  localparam int VP = 12;
  localparam int VQ = 13;
  localparam int VW = 14;
  localparam int VP2 = 16;
  localparam int VQ2 = 17;
  localparam int VW2 = 19;
  localparam int VT = 23;
  localparam int VX = 201;
  localparam int VY = 202;
  localparam int VR = 200;
  localparam int VE = 205;
  localparam int VK0 = 520;
  localparam int VK1 = 521;
  localparam int VK2 = 522;
  localparam int SWEEP = 28;

  bit counters_uncertain = 0;
  bit [11:0] reserved_reads[4] = '{A_CTRL, 12'h00C, 12'h03C, 12'hFFC};

  function automatic int listed(int bank);
    return v(bank, 6);
  endfunction

  function automatic int chain(int i);
    return v(i % 4, 80 + i);
  endfunction

  function automatic bit implied_true(bit [10:0] literal);
    return chk.is_true(literal) && !chk.decided[literal[9:0]];
  endfunction

  function automatic longint sent_cycle(bit [31:0] word);
    for (int i = log_word.size() - 1; i >= 0; i--)
      if (log_word[i] == word)
        return log_cycle[i];
    bench_fail($sformatf("bench: %s not in the transfer log", cmd_name(word)));
    return 0;
  endfunction

  task automatic expect_true(bit [10:0] literal, string where);
    if (!implied_true(literal))
      bench_fail($sformatf("%s: %s was not implied", where, lit_name(literal)));
  endtask

  task automatic flush_and_clear();
    int tag = push_flush();
    wait_tag(tag);
    clear_all();
  endtask

  // named cases print their name when they start and their result when they pass
  task automatic case_begin(string name);
    bench_case = name;
    $display("CASE %s: start at cycle %0d", name, cycle);
  endtask

  task automatic case_pass(string result);
    $display("CASE %s: pass, %s", bench_case, result);
    bench_case = "";
  endtask

  task automatic wait_conflict(int timeout = 5000);
    int waited = 0;
    while (!chk.conflict_seen) begin
      @(posedge clk);
      if (++waited > timeout)
        bench_fail($sformatf("cycle %0d: no CONFLICT lane after %0d cycles", cycle, timeout));
    end
  endtask

  // directed: commands, lanes, review cases on the basic database

  task automatic d_commands();
    longint bad0;
    int tag;
    clear_counters();
    chk.current_level = 1;

    // (!a, b), (!b, c): the fence marker follows b and c
    push_cmd(cmd_assign(pos(VA), 1));
    fence();
    expect_true(pos(VB), "chain");
    expect_true(pos(VC), "chain");

    // an assign of the same value is ignored, of the other value a conflict without reason
    push_cmd(cmd_assign(pos(VA)));
    push_cmd(cmd_assign(neg(VA)));
    fence();
    if (chk.n_conflicts != 1 || chk.n_reason_conflicts != 0)
      bench_fail("ASSIGN of the other value: expected one CONFLICT lane with the no-reason flag");

    // propagate of a true literal, of a false one, and three reserved opcodes
    bad0 = chk.n_bad;
    push_cmd(cmd_propagate(pos(VB)));
    push_cmd(cmd_propagate(neg(VB)));
    push_cmd(32'h0000_0000);
    push_cmd(32'h6000_0001);
    push_cmd(32'hF123_4567);
    fence();
    if (chk.n_bad - bad0 != 4)
      bench_fail("bench: expected four malformed commands");

    // two literals in one assign, then two variables in each unassign
    push_cmd(cmd_assign(pos(VA1), 1, 1, pos(VB1)));
    fence();
    expect_true(pos(VD1), "two-literal assign");
    clear_all();

    tag = push_flush();
    wait_tag(tag);

    // CTRL and reserved addresses read 0, and reserved addresses ignore writes
    reg_write(12'h00C, 32'hFFFF_FFFF);
    reg_write(12'h03C, 32'hFFFF_FFFF);
    reg_write(12'hFFC, 32'hFFFF_FFFF);
    foreach (reserved_reads[i]) begin
      bit [31:0] data;
      reg_read(reserved_reads[i], data);
      if (data != 0)
        bench_fail($sformatf("address 0x%03h reads 0x%08h", reserved_reads[i], data));
    end
    check_counters("commands");
  endtask

  // (!a1, !b1, d1) decided a1, b1, then !d1, each with the new-level bit
  task automatic d_levels();
    longint conflicts0 = chk.n_conflicts;
    longint reason0 = chk.n_reason_conflicts;
    push_cmd(cmd_assign(pos(VA1), 1));
    push_cmd(cmd_assign(pos(VB1), 1));
    push_cmd(cmd_assign(neg(VD1), 1));
    fence();
    expect_true(pos(VD1), "levels");
    if (chk.n_conflicts - conflicts0 != 1 || chk.n_reason_conflicts != reason0)
      bench_fail("levels: the third assign must wait for d1 and meet it as a conflict without reason");
    clear_all();

    // a1, b1 and d1 as three levels: d1 must be implied before its own assign
    begin
      longint start = cycle;
      push_cmd(cmd_assign(pos(VA1), 1));
      push_cmd(cmd_assign(pos(VB1), 1));
      push_cmd(cmd_assign(pos(VD1), 1));
      fence();
      if (chk.implied_cycle[VD1] <= start)
        bench_fail("levels: d1 was not implied ahead of the assign of d1");
      clear_all();
    end

    // without the bit the conflict may take either form, but it is seen
    conflicts0 = chk.n_conflicts;
    push_cmd(cmd_assign(pos(VA1), 1));
    push_cmd(cmd_assign(pos(VB1)));
    push_cmd(cmd_assign(neg(VD1)));
    fence();
    if (chk.n_conflicts == conflicts0)
      bench_fail("levels: no conflict after a1, b1 and !d1");
    flush_and_clear();
  endtask

  // two walkers imply w and !w: one IMPLIED and one CONFLICT, at several offsets
  task automatic d_opposite();
    for (int d = 0; d < 6; d++) begin
      longint implied0 = chk.n_implied;
      longint reason0 = chk.n_reason_conflicts;
      longint conflicts0 = chk.n_conflicts;
      chk.current_level = 1;
      if (d == 0)
        push_cmd(cmd_assign(pos(VP), 1, 1, pos(VQ)));
      else begin
        push_cmd(cmd_assign(pos(VP), 1));
        push_cmd(cmd_assign(pos(VQ)), d - 1);
      end
      fence();
      // with both literals in one command only w or !w is implied; later
      // ones may imply !q first, and the assign of q then meets it
      if (d == 0 && (chk.n_implied - implied0 != 1 || chk.n_reason_conflicts - reason0 < 1 || !chk.assigned[VW]))
        bench_fail($sformatf("opposite implications in one cycle: %0d IMPLIED and %0d CONFLICT lanes",
                             chk.n_implied - implied0, chk.n_reason_conflicts - reason0));
      if (chk.n_conflicts - conflicts0 < 1)
        bench_fail($sformatf("opposite implications at offset %0d: no CONFLICT lane", d));
      flush_and_clear();
    end

    // one clause fetched by two walkers at once
    begin
      longint implied0 = chk.n_implied;
      push_cmd(cmd_assign(pos(VP2), 1, 1, pos(VQ2)));
      fence();
      expect_true(pos(VW2), "clause lock");
      if (chk.n_implied - implied0 != 1)
        bench_fail("clause lock: w2 implied more than once");
      clear_all();
    end
  endtask

  // visits of each walker, from lists of known length that all skip
  task automatic d_walker_visits();
    int expected[4];
    longint total = 0;
    push_cmd(cmd_assign(pos(VT), 1));
    fence();
    clear_counters();
    push_cmd(cmd_assign(neg(listed(0)), 1, 1, neg(listed(1))));
    push_cmd(cmd_assign(neg(listed(2)), 0, 1, neg(listed(3))));
    fence();
    for (int b = 0; b < 4; b++) begin
      expected[b] = db.list_len[pos(listed(b))];
      total += expected[b];
      expect_counter($sformatf("BANK_VISITS%0d", b), A_BANK_VISITS0 + 12'(4 * b), expected[b]);
    end
    expect_counter("VISITS", A_VISITS, total);
    expect_counter("SKIPS", A_SKIPS, total);
    expect_counter("RELINKS", A_RELINKS, 0);
    $display("walker visits %0d %0d %0d %0d", expected[0], expected[1], expected[2], expected[3]);
    clear_all();
  endtask

  // one relink from bank 1 to bank 0: latency, free entries, and the moved watch
  task automatic d_single_relink();
    int free0, fewest0, free1, fewest1, now, fewest;
    longint empty_cycles, relink_cycles;
    int tag;
    bit [31:0] word;
    read_bank_free(0, free0, fewest0);
    read_bank_free(1, free1, fewest1);
    clear_counters();

    word = cmd_assign(neg(VE), 1);
    push_cmd(word);
    tag = push_fence();
    wait_tag(tag);
    empty_cycles = chk.tag_cycle[tag] - sent_cycle(word);

    word = cmd_assign(neg(VX), 1);
    push_cmd(word);
    tag = push_fence();
    wait_tag(tag);
    relink_cycles = chk.tag_cycle[tag] - sent_cycle(word);
    expect_counter("RELINKS", A_RELINKS, 1);
    $display("FIGURE relink_fence_cycles %0d", relink_cycles - empty_cycles);
    $display("fence after an empty list %0d cycles, after one relink %0d cycles", empty_cycles, relink_cycles);
    // the entry read one cycle after the head, 13 cycles of relink, and the
    // unlink's read-modify-write of the source head row after the insert
    if (relink_cycles - empty_cycles > 17)
      bench_fail($sformatf("one relink adds %0d cycles before the fence, more than 17", relink_cycles - empty_cycles));

    read_bank_free(0, now, fewest);
    if (now != free0 - 1 || fewest != (fewest0 < free0 - 1 ? fewest0 : free0 - 1))
      bench_fail($sformatf("BANK_FREE0 reads %0d (fewest %0d) after one relink into bank 0, from %0d (%0d)",
                           now, fewest, free0, fewest0));
    read_bank_free(1, now, fewest);
    if (now != free1 + 1 || fewest != fewest1)
      bench_fail($sformatf("BANK_FREE1 reads %0d (fewest %0d) after one relink out of bank 1, from %0d (%0d)",
                           now, fewest, free1, fewest1));

    // the moved watch must still find the unit
    clear_all();
    push_cmd(cmd_assign(neg(VY), 1, 1, neg(VR)));
    fence();
    expect_true(pos(VX), "single relink");
    clear_all();
  endtask

  // list F of each bank: a slow relink, a fast relink, a skip and a fast relink
  task automatic d_out_of_order(int bank);
    bit [10:0] lits[$];
    longint relinks0, relinks1, visits0, visits1, skips0, skips1;
    int k0 = 1 + 12 * bank;
    int f = v(bank, k0);
    lits.push_back(pos(v((bank + 1) % 4, k0)));
    for (int i = 0; i < 8; i++)
      lits.push_back(neg(v((bank + 1 + i % 3) % 4, k0 + 3 + i)));
    chk.current_level = 1;
    push_assigns(lits);
    fence();
    read_counter(A_RELINKS, relinks0);
    read_counter(A_VISITS, visits0);
    read_counter(A_SKIPS, skips0);
    chk.current_level = 2;
    push_cmd(cmd_assign(neg(f), 1));
    fence();
    read_counter(A_RELINKS, relinks1);
    if (relinks1 - relinks0 != 3)
      bench_fail($sformatf("out of order, bank %0d: %0d relinks from the list of F, expected 3", bank, relinks1 - relinks0));

    // walk what is left of the list, then find the three moved watches
    push_cmd(cmd_unassign(f));
    fence();
    push_cmd(cmd_assign(neg(f), 1));
    fence();
    push_cmd(cmd_assign(neg(v((bank + 3) % 4, k0)), 1, 1, neg(v((bank + 3) % 4, k0 + 1))));
    push_cmd(cmd_assign(neg(v((bank + 3) % 4, k0 + 2))));
    fence();
    for (int i = 0; i < 3; i++)
      expect_true(pos(v((bank + 2) % 4, k0 + i)), $sformatf("out of order, bank %0d", bank));

    // four visits of F, one of what is left of it, one of each moved watch
    read_counter(A_VISITS, visits1);
    read_counter(A_SKIPS, skips1);
    if (visits1 - visits0 != 8 || skips1 - skips0 != 2)
      bench_fail($sformatf("out of order, bank %0d: %0d visits and %0d skips, expected 8 and 2",
                           bank, visits1 - visits0, skips1 - skips0));
    clear_all();
  endtask

  int g_moved[4] = '{0, 1, 3, 4};

  // list G of each bank: three relinks inside the bank, one to another bank,
  // a skip and an implication, in that list order
  task automatic d_local_relinks(int bank);
    int base = 120 + 8 * bank;
    int g = v(bank, base);
    longint relinks0, relinks1, visits0, visits1, skips0, skips1;
    chk.current_level = 1;
    push_cmd(cmd_assign(pos(v((bank + 1) % 4, base)), 1));
    fence();
    read_counter(A_RELINKS, relinks0);
    read_counter(A_VISITS, visits0);
    read_counter(A_SKIPS, skips0);
    chk.current_level = 2;
    push_cmd(cmd_assign(neg(g), 1));
    fence();
    expect_true(pos(v((bank + 2) % 4, base + 3)), $sformatf("list G, bank %0d", bank));
    read_counter(A_RELINKS, relinks1);
    if (relinks1 - relinks0 != 4)
      bench_fail($sformatf("list G, bank %0d: %0d relinks, expected 4", bank, relinks1 - relinks0));

    // walk it again, then find the four moved watches
    push_cmd(cmd_unassign(g, 1, v((bank + 2) % 4, base + 3)));
    fence();
    push_cmd(cmd_assign(neg(g), 1));
    fence();
    expect_true(pos(v((bank + 2) % 4, base + 3)), $sformatf("list G again, bank %0d", bank));
    push_cmd(cmd_assign(neg(v(bank, base + 1)), 1, 1, neg(v(bank, base + 2))));
    push_cmd(cmd_assign(neg(v(bank, base + 4)), 0, 1, neg(v((bank + 3) % 4, base + 1))));
    fence();
    foreach (g_moved[j])
      expect_true(pos(v((bank + 2) % 4, base + 1 + g_moved[j])), $sformatf("list G moved watch, bank %0d", bank));
    read_counter(A_VISITS, visits1);
    read_counter(A_SKIPS, skips1);
    if (visits1 - visits0 != 12 || skips1 - skips0 != 2)
      bench_fail($sformatf("list G, bank %0d: %0d visits and %0d skips, expected 12 and 2",
                           bank, visits1 - visits0, skips1 - skips0));
    clear_all();
  endtask

  // sixteen clauses, each fetched by two walkers at once, four in each clause bank
  task automatic d_lock_storm();
    longint implied0 = chk.n_implied;
    chk.current_level = 1;
    for (int i = 0; i < 16; i++)
      push_cmd(cmd_assign(pos(v(i % 4, 50 + i)), i == 0, 1, pos(v((i + 1) % 4, 70 + i))));
    fence();
    for (int i = 0; i < 16; i++)
      expect_true(pos(v((i + 2) % 4, 90 + i)), "clauses fetched twice");
    if (chk.n_implied - implied0 != 16)
      bench_fail($sformatf("clauses fetched twice: %0d implications, expected 16", chk.n_implied - implied0));
    clear_all();

    // both watches of a clause in one bank, false together
    implied0 = chk.n_implied;
    for (int bank = 0; bank < 4; bank++)
      push_cmd(cmd_assign(neg(v(bank, 110)), bank == 0, 1, neg(v(bank, 111))));
    fence();
    for (int bank = 0; bank < 4; bank++)
      expect_true(pos(v((bank + 1) % 4, 112)), "both watches in one bank");
    if (chk.n_implied - implied0 != 4)
      bench_fail($sformatf("both watches in one bank: %0d implications, expected 4", chk.n_implied - implied0));
    clear_all();
  endtask

  // k0 -> k1 -> k2 and k0 -> !k2: flush, unassigns and a fence sent within the drain
  task automatic d_conflict_drain();
    int tag, flush_tag, fence_tag;
    int vars[$];
    for (int round = 0; round < 3; round++) begin
      chk.current_level = 1;
      push_cmd(cmd_assign(pos(VK0), 1));
      tag = push_fence();
      wait_conflict();
      flush_tag = push_flush();
      vars = '{VK0, VK1, VK2};
      push_unassigns(vars);
      fence_tag = push_fence();
      wait_tag(fence_tag);
      if (chk.tag_kind[flush_tag] != K_FLUSH_DONE || chk.tag_kind[fence_tag] != K_FENCE_DONE)
        bench_fail("conflict drain: the flush and the fence after it were not both answered");
      if (chk.count_assigned() != 0)
        bench_fail("conflict drain: variables left assigned");
      wait_cycles(round * 3);
    end

    // commands after a flush are held until FLUSH_DONE has left
    begin
      int vars[$];
      chk.current_level = 1;
      push_cmd(cmd_assign(pos(chain(0)), 1));
      tag = push_fence();
      flush_tag = push_flush(3);
      for (int k = 0; k <= 40; k++)
        vars.push_back(chain(k));
      push_unassigns(vars);
      push_cmd(cmd_assign(pos(VA), 1));
      fence_tag = push_fence();
      wait_tag(fence_tag);
      expect_true(pos(VC), "assign after a flush");
      if (chk.implied_cycle[VB] <= chk.tag_cycle[flush_tag])
        bench_fail($sformatf("IMPLIED b of a command after the FLUSH left at cycle %0d, before FLUSH_DONE at %0d",
                             chk.implied_cycle[VB], chk.tag_cycle[flush_tag]));
      clear_all();
    end
  endtask

  // flush at many offsets into a chain of 40; the stale implications are unassigned
  task automatic d_flush_chain();
    int offsets[$] = '{0, 1, 2, 4, 7, 11, 16, 22, 30, 45, 70, 110};
    foreach (offsets[i]) begin
      int tag, flush_tag;
      int vars[$];
      chk.current_level = 1;
      push_cmd(cmd_assign(pos(chain(0)), 1));
      tag = new_tag();
      if (offsets[i] <= 12)
        chk.must_flush_tag[tag] = 1;
      push_cmd(cmd_fence(16'(tag)));
      flush_tag = push_flush(offsets[i]);
      wait_tag(flush_tag);
      vars_from_level(1, vars);
      push_unassigns(vars);
      fence();
      if (chk.count_assigned() != 0)
        bench_fail("flush chain: variables left assigned");
      push_cmd(cmd_assign(pos(chain(0)), 1));
      fence();
      for (int k = 1; k <= 40; k++)
        expect_true(pos(chain(k)), $sformatf("chain after a flush at offset %0d", offsets[i]));
      clear_all();
    end
  endtask

  // a conflict two links deep while the chain of 40 is still implied on the other walkers, at eight
  // phases of the chain; every implication that arrived before FLUSH_DONE must stand in the table, so
  // an ASSIGN of its other value must come back as a CONFLICT without reason
  task automatic d_flush_drain();
    int received = 0;
    int drained = 0;
    case_begin("dir_flush_drain_implications");
    for (int phase = 0; phase < 8; phase++) begin
      int flush_tag;
      longint flush_cycle, no_reason0;
      bit [10:0] opposite[$];
      chk.current_level = 1;
      push_cmd(cmd_assign(pos(chain(0)), 1));
      push_cmd(cmd_assign(pos(VK0)), 20 + 3 * phase);
      wait_conflict();
      flush_tag = push_flush();
      wait_tag(flush_tag);
      if (chk.tag_kind[flush_tag] != K_FLUSH_DONE)
        bench_fail("the FLUSH was not answered with FLUSH_DONE");
      flush_cycle = sent_cycle(cmd_flush(16'(flush_tag)));
      for (int k = 1; k <= 40; k++)
        if (chk.assigned[chain(k)]) begin
          opposite.push_back(neg(chain(k)));
          drained += chk.implied_cycle[chain(k)] > flush_cycle;
        end
      if (chk.assigned[chain(40)])
        bench_fail($sformatf("phase %0d: the chain ran to its end, so the flush cut nothing", phase));

      no_reason0 = chk.n_conflicts - chk.n_reason_conflicts;
      foreach (opposite[i])
        push_cmd(cmd_assign(opposite[i]));
      for (int waited = 0; chk.n_conflicts - chk.n_reason_conflicts - no_reason0 < opposite.size(); waited++) begin
        @(posedge clk);
        if (waited > 2000)
          bench_fail($sformatf("phase %0d: %0d of %0d chain implications received before FLUSH_DONE are not in the table", phase,
                               opposite.size() - (chk.n_conflicts - chk.n_reason_conflicts - no_reason0), opposite.size()));
      end
      received += opposite.size();
      flush_and_clear();
    end
    if (drained == 0)
      bench_fail("no implication left between a FLUSH and its FLUSH_DONE");
    case_pass($sformatf("%0d chain implications before FLUSH_DONE, %0d of them during the drain, all in the table",
                        received, drained));
  endtask

  // the chain with imp_ready held low, then at random
  task automatic d_stalls();
    stall_cycles = 200;
    push_cmd(cmd_assign(pos(chain(0)), 1));
    fence();
    clear_all();
    ready_pct = 25;
    push_cmd(cmd_assign(pos(chain(0)), 1));
    push_cmd(cmd_assign(pos(VA), 0, 1, pos(VP2)));
    fence();
    clear_all();
    ready_pct = 100;
  endtask

  task automatic test_directed();
    watchdog_cycles = 200000;
    start_up();
    load_bad_beat = 1;
    load_overwrite = 1;
    load_db("basic");
    begin
      bit [31:0] status;
      quick_check();
      reg_write(A_CTRL, 32'h2);
      chk.clear_counts();
      reg_read(A_STATUS, status);
      if (!status[ST_LOAD_ERROR])
        bench_fail("STATUS.LOAD_ERROR cleared before a core reset");
    end
    load_bad_beat = 0;
    load_overwrite = 0;
    load_shuffle = 1;
    load_gap_max = 2;
    reload("basic");
    load_shuffle = 0;
    load_gap_max = 0;
    d_commands();
    d_levels();
    d_opposite();
    d_walker_visits();
    d_single_relink();
    d_conflict_drain();
    d_flush_chain();
    d_flush_drain();
    d_stalls();
    m_final_test_waits();
    m_walker_latency();
    check_counters("directed");
    reload("lists");
    case_begin("dir_out_of_order_retire");
    for (int bank = 0; bank < 4; bank++)
      d_out_of_order(bank);
    case_pass("list F of every bank intact, three moved watches found in each");
    for (int bank = 0; bank < 4; bank++)
      d_local_relinks(bank);
    d_lock_storm();
    check_counters("lists");
  endtask

  // relinks: shared head and entry rows, the sweep against a relink, backlog

  task automatic t_rows();
    bit [10:0] lits[$];
    int free0, fewest0, free1, fewest1, now, fewest;
    longint relinks;
    read_bank_free(0, free0, fewest0);
    read_bank_free(1, free1, fewest1);
    chk.current_level = 1;
    lits = '{neg(v(0, 40)), neg(v(2, 40)), neg(v(3, 40)), neg(v(0, 60)), neg(v(0, 61)), neg(v(0, 62)), neg(v(0, 63))};
    push_assigns(lits);
    fence();
    read_counter(A_RELINKS, relinks);
    if (relinks != 7)
      bench_fail($sformatf("shared rows: RELINKS reads %0d, expected 7", relinks));
    read_bank_free(0, now, fewest);
    if (now != free0 + 1)
      bench_fail($sformatf("shared rows: BANK_FREE0 reads %0d, expected %0d", now, free0 + 1));
    read_bank_free(1, now, fewest);
    if (now != free1 - 3 || fewest != free1 - 3)
      bench_fail($sformatf("shared rows: BANK_FREE1 reads %0d (fewest %0d), expected %0d", now, fewest, free1 - 3));
    clear_all();

    // every moved watch must still find its unit
    lits.delete();
    for (int i = 0; i < 3; i++) begin
      lits.push_back(neg(v(1, 50 + i)));
      lits.push_back(neg(v(2, 41 + i)));
    end
    for (int i = 0; i < 4; i++) begin
      lits.push_back(neg(v(0, 70 + i)));
      lits.push_back(neg(v(2, 60 + i)));
    end
    push_assigns(lits);
    fence();
    for (int i = 0; i < 3; i++)
      expect_true(pos(v((i == 0) ? 0 : i + 1, 40)), "shared head row");
    for (int i = 0; i < 4; i++)
      expect_true(pos(v(0, 60 + i)), "shared entry row");
    clear_all();
  endtask

  // copy i of (x, y, r): x relinks to r while !r arrives d cycles later
  task automatic sweep_case(int i, int variant, int d, int bank);
    int x = v((bank + 1) % 4, i);
    int y = v((bank + 2) % 4, i);
    int r = v(bank, i);
    chk.current_level = 1;
    push_cmd(cmd_assign(neg(x), 1));
    case (variant)
      0, 3: push_cmd(cmd_assign(neg(r)), d);
      1: push_cmd(cmd_assign(neg(r), 0, 1, pos(y)), d);
      default: push_cmd(cmd_assign(neg(r), 0, 1, neg(y)), d);
    endcase
    if (variant == 3) begin
      // a flush while the watch may be on its way back to r's walker
      int tag = push_flush((d * 7) % 6);
      int vars[$];
      wait_tag(tag);
      vars_from_level(1, vars);
      push_unassigns(vars);
    end
    fence();
    if (variant == 0)
      expect_true(pos(y), $sformatf("sweep offset %0d", d));
    if (variant == 2) begin
      if (!chk.conflict_seen)
        bench_fail($sformatf("sweep offset %0d: (x, y, r) all false but no CONFLICT", d));
      flush_and_clear();
    end else
      clear_all();

    // a later assign must still find the watch
    push_cmd(cmd_assign(neg(y), 1, 1, neg(r)));
    fence();
    expect_true(pos(x), $sformatf("sweep offset %0d variant %0d bank %0d, later assign", d, variant, bank));
    clear_all();
  endtask

  task automatic t_sweep();
    longint handbacks, previous;
    int handback_offset = -1;
    clear_counters();
    case_begin("dir_handback_window_sweep");
    for (int variant = 0; variant < 4; variant++)
      for (int d = 0; d < SWEEP; d++) begin
        read_counter(A_HANDBACKS, previous);
        sweep_case(variant * SWEEP + d, variant, d, (d + variant) % 4);
        read_counter(A_HANDBACKS, handbacks);
        if (handbacks > previous && handback_offset < 0)
          handback_offset = d;
      end
    $display("sweep: %0d hand-backs over %0d offsets, the first at offset %0d", handbacks, 4 * SWEEP, handback_offset);
    if (handback_offset < 0)
      bench_fail("sweep: no hand-back at any offset of the relink");
    case_pass($sformatf("%0d offsets in four variants, hand-backs from offset %0d", SWEEP, handback_offset));

    // every variant in every bank at the offset that hands back, and either side of it
    case_begin("dir_handback_no_livelock");
    for (int bank = 0; bank < 4; bank++)
      for (int variant = 0; variant < 4; variant++)
        for (int side = 0; side < 3; side++)
          sweep_case(4 * SWEEP + 12 * bank + 3 * variant + side, variant,
                     handback_offset + side - 1 < 0 ? 0 : handback_offset + side - 1, bank);
    read_counter(A_HANDBACKS, previous);
    $display("sweep: %0d hand-backs after the second pass", previous);
    if (previous <= handbacks)
      bench_fail("no hand-back in the second pass");
    case_pass($sformatf("%0d hand-backs, every fence behind them answered", previous - handbacks));
    check_counters("sweep");
  endtask

  // the handback database, as model/gen_cases.py places it
  localparam int HANDBACK_GAPS = 8;
  localparam int HANDBACK_FIRST_GAP = 5;
  localparam int ENTRY_ROW_K = 159;

  // List L of bank 0 holds K, a skip on t, then U, which relinks to u in bank 0. The load leaves K in a
  // low half whose high half is the bank's lowest free slot, so U's insert lands beside K just before
  // U's unlink rewrites K's row.
  task automatic h_entry_row();
    int lv = v(0, ENTRY_ROW_K);
    int t = v(1, ENTRY_ROW_K);
    int h = v(2, ENTRY_ROW_K);
    int u = v(0, ENTRY_ROW_K - 1);
    int free0, fewest0, now, fewest;
    longint relinks0, relinks1;
    case_begin("dir_entry_row_insert_unlink");
    read_bank_free(0, free0, fewest0);
    read_counter(A_RELINKS, relinks0);
    chk.current_level = 1;
    push_cmd(cmd_assign(pos(t), 1));
    fence();
    chk.current_level = 2;
    push_cmd(cmd_assign(pos(lv), 1));
    fence();
    read_counter(A_RELINKS, relinks1);
    read_bank_free(0, now, fewest);
    if (relinks1 - relinks0 != 1 || now != free0)
      bench_fail($sformatf("%0d relinks and BANK_FREE0 %0d from %0d, expected one relink inside bank 0",
                           relinks1 - relinks0, now, free0));
    clear_all();

    // K must still be listed on L, and U on u
    push_cmd(cmd_assign(pos(lv), 1));
    fence();
    expect_true(pos(t), "the kept entry");
    clear_all();
    push_cmd(cmd_assign(neg(u), 1, 1, neg(h)));
    fence();
    expect_true(neg(lv), "the inserted entry");
    clear_all();
    case_pass("the kept entry and the entry inserted beside it are both still listed");
  endtask

  // walk r, unassign it and relink into r at once: r is not false, so nothing may be handed back
  task automatic h_unassign_record();
    case_begin("dir_unassign_clears_head_record");
    for (int bank = 0; bank < 4; bank++) begin
      int x = v((bank + 1) % 4, bank);
      int y = v((bank + 2) % 4, bank);
      int r = v(bank, bank);
      longint handbacks0, handbacks1, relinks0, relinks1;
      read_counter(A_HANDBACKS, handbacks0);
      read_counter(A_RELINKS, relinks0);
      chk.current_level = 1;
      push_cmd(cmd_assign(neg(r), 1));
      void'(push_fence());
      push_cmd(cmd_unassign(r));
      push_cmd(cmd_assign(neg(x), 1));
      fence();
      read_counter(A_HANDBACKS, handbacks1);
      read_counter(A_RELINKS, relinks1);
      if (handbacks1 != handbacks0 || relinks1 - relinks0 != 1)
        bench_fail($sformatf("bank %0d: %0d hand-backs and %0d relinks, expected none and one",
                             bank, handbacks1 - handbacks0, relinks1 - relinks0));
      clear_all();
      push_cmd(cmd_assign(neg(y), 1, 1, neg(r)));
      fence();
      expect_true(pos(x), $sformatf("relinked watch, bank %0d", bank));
      clear_all();
    end
    case_pass("no hand-back in any bank, every relinked watch found");
  endtask

  // (a, b, c, d) watched at a and b, both made false by one ASSIGN: each walker relinks one watch, and
  // each of c and d must then find the other one
  task automatic h_clause_lock();
    case_begin("dir_clause_lock_two_walkers");
    for (int bank = 0; bank < 4; bank++) begin
      int a = v(bank, 4 + bank);
      int b = v((bank + 1) % 4, 4 + bank);
      int c = v((bank + 2) % 4, 4 + bank);
      int d = v((bank + 3) % 4, 4 + bank);
      longint relinks0, relinks1;
      read_counter(A_RELINKS, relinks0);
      chk.current_level = 1;
      push_cmd(cmd_assign(neg(a), 1, 1, neg(b)));
      fence();
      read_counter(A_RELINKS, relinks1);
      if (relinks1 - relinks0 != 2)
        bench_fail($sformatf("bank %0d: %0d relinks, expected one from each walker", bank, relinks1 - relinks0));
      clear_all();
      push_cmd(cmd_assign(neg(a), 1, 1, neg(b)));
      push_cmd(cmd_assign(neg(c)));
      fence();
      expect_true(pos(d), $sformatf("clause lock, bank %0d, watch on c", bank));
      clear_all();
      push_cmd(cmd_assign(neg(a), 1, 1, neg(b)));
      push_cmd(cmd_assign(neg(d)));
      fence();
      expect_true(pos(c), $sformatf("clause lock, bank %0d, watch on d", bank));
      clear_all();
    end
    case_pass("two relinks of one clause in every bank, row and lists agree");
  endtask

  // (x, y, r) relinks from x to r while r's walk relinks the entries ahead of it; a watch handed back
  // implies y and stays, and must then be found on r
  task automatic h_keep_copy(int bank, int gap, int k, ref int handed);
    int x = v((bank + 1) % 4, k);
    int y = v((bank + 2) % 4, k);
    int r = v(bank, k);
    longint previous, now;
    read_counter(A_HANDBACKS, previous);
    chk.current_level = 1;
    push_cmd(cmd_assign(neg(x), 1));
    push_cmd(cmd_assign(neg(r)), gap);
    fence();
    expect_true(pos(y), $sformatf("bank %0d, gap %0d", bank, gap));
    read_counter(A_HANDBACKS, now);
    handed = now > previous;
    clear_all();
    push_cmd(cmd_assign(neg(y), 1, 1, neg(r)));
    fence();
    expect_true(pos(x), $sformatf("bank %0d, gap %0d, the kept watch", bank, gap));
    clear_all();
  endtask

  int keep_gap = -1;

  // a sweep of gaps, then the first gap that hands back once in every bank
  task automatic h_keep(string name, int leaving, inout int k);
    int handed;
    int first_gap = -1;
    int banks = 0;
    case_begin(name);
    for (int d = 0; d < HANDBACK_GAPS; d++) begin
      h_keep_copy(d % 4, HANDBACK_FIRST_GAP + d, k, handed);
      if (handed && first_gap < 0)
        first_gap = HANDBACK_FIRST_GAP + d;
      k += 1 + leaving;
    end
    if (first_gap < 0)
      bench_fail($sformatf("no hand-back at gaps %0d to %0d", HANDBACK_FIRST_GAP, HANDBACK_FIRST_GAP + HANDBACK_GAPS - 1));
    for (int bank = 0; bank < 4; bank++) begin
      h_keep_copy(bank, first_gap, k, handed);
      banks += handed;
      k += 1 + leaving;
    end
    if (banks == 0)
      bench_fail($sformatf("no hand-back when gap %0d was repeated in each bank", first_gap));
    keep_gap = first_gap;
    case_pass($sformatf("%0d leaving entries, first hand-back at gap %0d, then in %0d of 4 banks, every kept watch found",
                        leaving, first_gap, banks));
  endtask

  task automatic t_handback();
    int k = 8;
    h_entry_row();
    h_unassign_record();
    h_clause_lock();
    h_keep("dir_keep_after_unlink_order", 2, k);
    h_keep("dir_keep_ahead_of_walk", 4, k);
    m_keep_blocker(k);
    check_counters("handback");
  endtask

  bit [10:0] backlog_lits[0:159];

  task automatic t_backlog();
    bit [10:0] lits[$];
    $readmemh("tests/cases/bench/backlog/assign.hex", backlog_lits);
    for (int round = 0; round < 6; round++) begin
      lits.delete();
      foreach (backlog_lits[i])
        if (round >= 4 || i / 40 == round)
          lits.push_back(backlog_lits[i]);
      if (round == 5)
        lits.shuffle();
      ready_pct = round == 5 ? 40 : 100;
      chk.current_level = 1;
      push_assigns(lits);
      fence(60000);
      if (chk.conflict_seen)
        bench_fail("backlog: a conflict under a satisfiable assignment");
      clear_all();
    end
    ready_pct = 100;
    check_counters("backlog");
  endtask

  task automatic test_relink();
    watchdog_cycles = 300000;
    start_up();
    load_db("rows");
    case_begin("dir_head_row_two_inserts");
    t_rows();
    case_pass("three relinks onto head row 14 of bank 1 and four into shared entry rows of bank 0, every moved watch found");
    reload("handback");
    t_handback();
    reload("sweep");
    t_sweep();
    reload("backlog");
    t_backlog();
  endtask

  // every variable implied by every walker, both values

  bit [9:0] chain_ends[0:7];

  task automatic test_table();
    bit [31:0] config_word;
    bit first = 1;
    watchdog_cycles = 400000;
    start_up();
    reg_read(A_CONFIG, config_word);
    for (int k = 0; k < 4; k++)
      for (int half = 0; half < 2; half++) begin
        string name = $sformatf("table_%0d_%0d", k, half);
        bit [10:0] lits[$];
        if (512 * half + 512 > config_word[10:0])
          continue;
        if (first)
          load_db(name);
        else
          reload(name);
        first = 0;
        $readmemh({"tests/cases/bench/", name, "/ends.hex"}, chain_ends);

        chk.current_level = 1;
        for (int i = 0; i < 4; i++)
          lits.push_back(pos(chain_ends[i]));
        push_assigns(lits);
        fence(60000);
        if (chk.count_assigned() != 512)
          bench_fail($sformatf("%s forward: %0d variables assigned, expected 512", name, chk.count_assigned()));
        clear_all();

        lits.delete();
        for (int i = 4; i < 8; i++)
          lits.push_back(neg(chain_ends[i]));
        push_assigns(lits);
        fence(60000);
        if (chk.count_assigned() != 512)
          bench_fail($sformatf("%s backward: %0d variables assigned, expected 512", name, chk.count_assigned()));
        clear_all();

        // every variable as literal A and as literal B of an ASSIGN, both values;
        // all true or all false satisfies every chain clause
        if (k == 0)
          for (int pass = 0; pass < 4; pass++) begin
            lits.delete();
            for (int x = 512 * half; x < 512 * half + 512; x += 2)
              if (pass % 2 == 0) begin
                lits.push_back({1'(pass / 2), 10'(x)});
                lits.push_back({1'(pass / 2), 10'(x + 1)});
              end else begin
                lits.push_back({1'(pass / 2), 10'(x + 1)});
                lits.push_back({1'(pass / 2), 10'(x)});
              end
            push_assigns(lits);
            fence(60000);
            if (chk.count_assigned() != 512)
              bench_fail($sformatf("%s, every variable assigned: %0d assigned", name, chk.count_assigned()));
            clear_all();
          end
      end
    check_counters("table");
  endtask

  // errors: no free entry, load errors, a filled trail

  task automatic test_errors();
    bit [31:0] status;
    int tag;
    watchdog_cycles = 150000;
    start_up();
    load_db("full");
    begin
      int free2, fewest2, now, fewest;
      read_bank_free(2, free2, fewest2);
      chk.current_level = 1;
      push_cmd(cmd_assign(neg(v(0, 2)), 1));
      fence();
      read_bank_free(2, now, fewest);
      if (chk.error_seen || now != free2 - 1)
        bench_fail($sformatf("a relink whose first candidate's bank is full: BANK_FREE2 %0d, was %0d", now, free2));
      clear_all();
      // z false as well, so that no relink needs bank 3
      push_cmd(cmd_assign(neg(v(1, 2)), 1, 1, neg(v(3, 70))));
      push_cmd(cmd_assign(neg(v(2, 2))));
      fence();
      expect_true(pos(v(0, 2)), "second candidate");
      clear_all();
    end
    push_cmd(cmd_assign(neg(v(0, 1)), 1));
    tag = push_fence();
    for (int waited = 0; !chk.error_seen; waited++) begin
      @(posedge clk);
      if (waited > 5000)
        bench_fail("no ERROR lane after a relink into a bank without a free entry");
    end
    if (chk.error_bank != 3)
      bench_fail($sformatf("ERROR lane names bank %0d, expected 3", chk.error_bank));
    reg_read(A_STATUS, status);
    if (!status[ST_ERROR] || !status[ST_CAPACITY_LOW])
      bench_fail($sformatf("STATUS 0x%02h after the ERROR lane", status));
    push_cmd(cmd_assign(pos(v(1, 1)), 1));
    wait_cycles(400);
    if (cmdq.size() == 0)
      bench_fail("a command was accepted after the ERROR lane");
    if (chk.marker_seen(tag))
      bench_fail("the fence was answered after the ERROR lane");
    $display("ERROR lane seen for bank %0d, engine stopped", chk.error_bank);

    reload("deferred");
    t_deferred();
    m_five_lanes();
    m_five_lanes_held();
    load_all_rows = 1;
    reload("dense");
    load_all_rows = 0;
    t_dense();
    check_counters("errors");
  endtask

  task automatic t_deferred();
    int last;
    bit [10:0] lits[$];
    chk.current_level = 1;
    lits = '{neg(v(0, 1)), neg(v(1, 1)), neg(v(2, 1)), neg(v(3, 1))};
    push_assigns(lits);
    for (int i = 0; i < 40; i++)
      last = push_fence();
    stall_cycles = 300;
    wait_tag(last, 60000);
    $display("deferred: %0d DEFERRED lanes of %0d implications", chk.n_deferred, chk.n_implied);
    if (chk.n_deferred == 0)
      bench_fail("no DEFERRED lane: the trail never filled");
    foreach (chk.deferred[i])
      push_cmd(cmd_propagate(chk.deferred[i]));
    fence(60000);
    for (int bank = 0; bank < 4; bank++)
      for (int i = 0; i < 90; i++)
        expect_true(pos(v((bank + 1 + i % 3) % 4, 2 + (bank * 90 + i) / 3)), "deferred");
    check_counters("deferred");
    clear_all();
  endtask

  // Banks 1 and 2 are full up to row 239, and every empty row is loaded as well. A relink into either
  // bank must take row 240 and leave the two entries of row 239 on their own lists.
  task automatic t_dense();
    for (int bank = 1; bank <= 2; bank++) begin
      int start, fewest, now;
      read_bank_free(bank, start, fewest);
      chk.current_level = 1;
      push_cmd(cmd_assign(neg(v(0, 110 + bank)), 1));
      fence();
      read_bank_free(bank, now, fewest);
      if (now != start - 1)
        bench_fail($sformatf("BANK_FREE%0d reads %0d after one relink into it, from %0d", bank, now, start));
      chk.current_level = 2;
      push_cmd(cmd_assign(pos(v(bank, 100)), 1, 1, pos(v(bank, 101))));
      fence();
      expect_true(pos(v(0, 100 + bank)), "entry below the relinked one");
      expect_true(pos(v(3, 100 + bank)), "entry beside the relinked one");
      chk.current_level = 3;
      push_cmd(cmd_assign(neg(v(3, 110 + bank)), 1));
      fence();
      expect_true(pos(v(bank, 110)), "relinked watch");
      clear_all();
    end
    check_counters("dense");
  endtask

  // random traffic against the closure

  task automatic random_setup(string name, int budget);
    r_vars.delete();
    for (int x = 0; x < MAX_VARS; x++)
      if (db.used_var[x])
        r_vars.push_back(x);
    r_levels = 0;
    r_level_budget = budget;
    r_since_pause = 0;
    chk.current_level = 0;
  endtask

  task automatic random_run(int timeout_cycles, bit check = 1);
    longint start = cycle;
    ctl_mode = CTL_RANDOM;
    r_state = R_IDLE;
    while (r_state != R_DONE) begin
      @(posedge clk);
      if (r_state == R_PAUSE) begin
        if (check && !counters_uncertain)
          check_counters($sformatf("random at cycle %0d", cycle));
        else if (check)
          clear_counters();
        counters_uncertain = 0;
        r_state = R_IDLE;
      end
      if (cycle - start > timeout_cycles)
        bench_fail($sformatf("random traffic: %0d cycles without finishing", timeout_cycles));
    end
    ctl_mode = CTL_NONE;
  endtask

  task automatic test_random();
    watchdog_cycles = 400000;
    start_up();
    load_shuffle = 1;
    load_overwrite = 1;
    load_gap_max = 3;
    begin
      // the second database spreads its variables over all 1,024
      bit [31:0] config_word;
      reg_read(A_CONFIG, config_word);
      load_db(seed % 2 == 0 && config_word[10:0] >= 1024 ? "random_wide" : "random");
    end
    load_shuffle = 0;
    load_overwrite = 0;
    load_gap_max = 0;
    ready_pct = (seed % 2) ? 55 : 85;
    r_max_gap = (seed % 2) ? 4 : 1;
    r_extra_max = $test$plusargs("heavy") ? 16 : 6;
    apb_noise = 1;
    random_setup("random", 300);
    random_run(350000);
    apb_noise = 0;
    wait_idle();
    clear_all();
    check_counters("random");
    $display("random: %0d levels, %0d backtracks, %0d flushes, %0d APB accesses in the background",
             r_opened, r_backtracks, r_flushes, apb_noise_count);
  endtask

  // resets

  // core reset alone at a random phase with transfers pending
  task automatic core_reset_in_traffic(real length_ns);
    bit [31:0] data;
    bit err;
    int waited = 0;
    ctl_mode = CTL_NONE;
    push_cmd(cmd_assign(pos(VA), 1));
    ldq.push_back('{addr: 12'h400, data: 0, gap: 0});
    #($urandom_range(0, 1100) / 1000.0);
    rst_n = 0;
    fork
      begin
        bit abandoned;
        apb_call(0, A_STATUS, 0, data, err, abandoned);
        if (length_ns >= 150.0 && !err)
          bench_fail("an APB read inside a core reset ended without pslverr");
      end
      #(length_ns);
    join
    drop_traffic();
    rst_n = 1;
    chk.reset();
    r_state = R_DONE;

    // a load beat and an APB access in the first cycle after the release
    load_db_after_reset("basic");
  endtask

  task automatic load_db_after_reset(string name);
    bit [31:0] data;
    bit err;
    fork
      begin
        bit abandoned;
        apb_call(0, A_STATUS, 0, data, err, abandoned);
        if (!err && (!data[ST_LOAD] || data[ST_RUNNING]))
          bench_fail($sformatf("STATUS 0x%02h right after a core reset", data));
      end
      load_db(name);
    join
  endtask

  task automatic quick_check();
    chk.current_level = 1;
    push_cmd(cmd_assign(pos(VA), 1));
    fence();
    expect_true(pos(VC), "after reset");
    clear_all();
  endtask

  task automatic test_reset_core();
    watchdog_cycles = 300000;
    start_up();
    load_db("basic");

    // in the middle of a relink, at every cycle offset, then reload
    for (int d = 0; d < 18; d++) begin
      push_cmd(cmd_assign(neg(VX), 1));
      wait_sent();
      wait_cycles(d);
      #($urandom_range(0, 1100) / 1000.0);
      drop_traffic();
      core_reset(40.0);
      load_db_after_reset("basic");
      push_cmd(cmd_assign(neg(VY), 1, 1, neg(VR)));
      fence();
      expect_true(pos(VX), $sformatf("reset %0d cycles into a relink", d));
      clear_all();
    end

    // random phases and lengths, in random traffic
    for (int round = 0; round < 4; round++) begin
      random_setup("basic", 1000);
      ctl_mode = CTL_RANDOM;
      r_state = R_IDLE;
      wait_cycles($urandom_range(50, 1500));
      core_reset_in_traffic(round == 0 ? 200.0 : 40.0 + $urandom_range(0, 80));
      quick_check();
    end

    // a load beat and an assign held together while the engine leaves the load state
    drop_traffic();
    core_reset(40.0);
    push_cmd(cmd_assign(neg(VE), 1));
    load_db("basic");
    wait_sent();
    quick_check();
    check_counters("reset_core");

    // core reset alone at each pclk cycle of an APB read
    for (int k = 0; k < 8; k++) begin
      bit [31:0] data;
      bit err, abandoned;
      realtime reset_time;
      fork
        apb_call(0, A_CONFIG, 0, data, err, abandoned);
        begin
          @(posedge pclk);
          repeat (k) @(posedge pclk);
          #($urandom_range(0, 9000) / 1000.0);
          reset_time = $realtime;
          drop_traffic();
          rst_n = 0;
          #40.0;
          rst_n = 1;
          chk.reset();
        end
      join
      // pready rose one pclk period before the edge that ended the access
      if (reset_time < apb.last_end_time - 10.1 && (!err || data != 0))
        bench_fail($sformatf("APB read of CONFIG, core reset %0d pclk cycles into it: rst_n fell at %0.3f ns, the read ended at %0.3f ns with pslverr %0d and data 0x%08h",
                             k, reset_time, apb.last_end_time, err, data));
      load_db_after_reset("basic");
      quick_check();
    end
  endtask

  // APB reset alone, with the core running random traffic
  task automatic test_reset_apb();
    watchdog_cycles = 300000;
    start_up();
    load_db("random");
    apb_noise = 1;
    allow_pslverr = 0;
    random_setup("random", 100000);
    r_pause_every = 1000000;
    ctl_mode = CTL_RANDOM;
    r_state = R_IDLE;
    for (int round = 0; round < 6; round++) begin
      bit [31:0] data;
      bit err, abandoned;
      wait_cycles($urandom_range(200, 1500));
      apb_noise = 0;
      fork
        begin
          bit [31:0] unused;
          apb_call(round % 2, round % 2 ? A_CTRL : A_STATUS, 32'h2, unused, err, abandoned);
        end
        begin
          repeat ($urandom_range(1, 6)) @(posedge pclk);
          #($urandom_range(0, 9000) / 1000.0);
          presetn = 0;
          #(40.0 + $urandom_range(0, 60));
          presetn = 1;
        end
      join
      counters_uncertain = 1;
      apb_call(0, A_STATUS, 0, data, err, abandoned);
      if (err || abandoned || !data[ST_RUNNING])
        bench_fail($sformatf("first APB read after presetn: STATUS 0x%02h, pslverr %0d", data, err));
      apb_noise = 1;
    end
    r_level_budget = 0;
    while (r_state != R_DONE) begin
      @(posedge clk);
      if (r_state == R_PAUSE)
        r_state = R_IDLE;
    end
    ctl_mode = CTL_NONE;
    apb_noise = 0;
    r_pause_every = 40;
    clear_all();
    clear_counters();
    quick_random_check();
  endtask

  task automatic quick_random_check();
    random_setup("check", 20);
    random_run(60000);
    wait_idle();
    clear_all();
    check_counters("after resets");
  endtask

  // both resets together at their minimum length
  task automatic both_resets(real length_ns);
    drop_traffic();
    #0.013;
    rst_n = 0;
    presetn = 0;
    #(length_ns);
    rst_n = 1;
    presetn = 1;
    chk.reset();
    ctl_mode = CTL_NONE;
    r_state = R_DONE;
  endtask

  task automatic test_reset_both();
    watchdog_cycles = 300000;
    start_up(40.0);
    load_db("basic");
    for (int round = 0; round < 3; round++) begin
      random_setup("basic", 1000);
      ctl_mode = CTL_RANDOM;
      r_state = R_IDLE;
      apb_noise = 1;
      allow_pslverr = 1;
      wait_cycles($urandom_range(100, 1200));
      #($urandom_range(0, 1100) / 1000.0);
      apb_noise = 0;
      both_resets(40.0);
      allow_pslverr = 0;
      load_db_after_reset("basic");
      quick_check();
    end

    // at each pclk cycle of an APB transfer
    for (int k = 0; k < 8; k++) begin
      bit [31:0] data;
      bit err, abandoned;
      fork
        apb_call(k % 2, k % 2 ? A_CTRL : A_STATUS, 32'h2, data, err, abandoned);
        begin
          @(posedge pclk);
          repeat (k) @(posedge pclk);
          #($urandom_range(0, 9000) / 1000.0);
          both_resets(40.0);
        end
      join
      load_db_after_reset("basic");
      quick_check();
    end
    random_setup("basic", 60);
    random_run(60000);
    wait_idle();
    clear_all();
    check_counters("reset_both");
  endtask

  // sustained workload: the bench's search against the model's trace

  bit [31:0] trace_words[0:1023];

  // test mode with scan_en low: the APB side runs on clk, whatever pclk does

  bit [11:0] tm_addrs[$];
  bit [31:0] tm_expected[$];

  // each round is queued at once, so that every transfer starts right after the one before
  task automatic testmode_rounds(int rounds, string where);
    for (int round = 0; round < rounds; round++) begin
      int ids[$];
      int order[$];
      foreach (tm_addrs[i])
        order.push_back(i);
      order.shuffle();
      foreach (order[k]) begin
        apb_request_t request;
        request.write = 0;
        request.addr = tm_addrs[order[k]];
        request.data = 0;
        request.id = ++apb_next_id;
        ids.push_back(request.id);
        apb_requests.push_back(request);
      end
      foreach (ids[k]) begin
        int waited = 0;
        while (!apb_result.exists(ids[k])) begin
          @(posedge clk);
          if (++waited > 2000)
            bench_fail($sformatf("test mode, %s: APB read of 0x%03h never ended", where, tm_addrs[order[k]]));
        end
        if (apb_result[ids[k]] != 0 || apb_rdata[ids[k]] != tm_expected[order[k]])
          bench_fail($sformatf("test mode, %s: APB read of 0x%03h gave 0x%08h (pslverr %0d), expected 0x%08h", where,
                               tm_addrs[order[k]], apb_rdata[ids[k]], apb_result[ids[k]][0], tm_expected[order[k]]));
        apb_rdata.delete(ids[k]);
        apb_result.delete(ids[k]);
      end
    end
  endtask

  task automatic test_testmode();
    bit [31:0] data;
    watchdog_cycles = 60000;
    test_mode = 1;
    start_up();
    load_db("basic");
    quick_check();
    d_walker_visits();
    tm_addrs = '{A_CONFIG, reserved_reads[1], A_STATUS, A_COMMANDS, A_IMPLIED, A_VISITS,
                 A_BANK_FREE0, A_BANK_FREE0 + 12'd4, A_BANK_FREE0 + 12'd8, A_BANK_FREE0 + 12'd12};
    foreach (tm_addrs[i]) begin
      reg_read(tm_addrs[i], data);
      tm_expected.push_back(data);
    end
    testmode_rounds(6, "pclk running");
    pclk_parked = 1;
    pclk_level = 1;
    testmode_rounds(3, "pclk parked high");
    pclk_level = 0;
    testmode_rounds(3, "pclk parked low");
    pclk_parked = 0;
    quick_check();
    check_counters("testmode");
  endtask

  task automatic test_workload();
    longint visits, window;
    int result_code;
    watchdog_cycles = 1500000;
    start_up();
    load_db("workload");
    for (int i = 0; i < 1024; i++)
      trace_words[i] = 0;
    $readmemh("tests/cases/bench/workload/trace.hex", trace_words);
    s_trace.delete();
    for (int i = 1; i <= int'(trace_words[0][15:0]); i++)
      s_trace.push_back(trace_words[i]);
    result_code = trace_words[0][29:28];
    s_event_cap = s_trace.size();
    s_num_vars = db.max_var + 1;
    clear_counters();
    s_first_cycle = -1;
    s_events = 0;
    s_decision.delete();
    s_flipped.delete();
    ctl_mode = CTL_SEARCH;
    s_state = S_DECIDE;
    while (s_state != S_DONE)
      @(posedge clk);
    ctl_mode = CTL_NONE;
    if (s_events != s_trace.size() || (result_code == 1 && s_result != "sat") || (result_code == 2 && s_result != "unsat"))
      bench_fail($sformatf("search ended %s after %0d levels, the model ends after %0d", s_result, s_events, s_trace.size()));
    read_counter(A_VISITS, visits);
    window = s_last_cycle - s_first_cycle;
    $display("workload: %0d levels, %0d conflicts, %0d visits in %0d cycles", s_events, s_conflicts, visits, window);
    $display("FIGURE watch_visits_per_kcycle %0d", visits * 1000 / window);
    for (int b = 0; b < 4; b++) begin
      int now, fewest;
      longint bank_visits;
      read_bank_free(b, now, fewest);
      read_counter(A_BANK_VISITS0 + 12'(4 * b), bank_visits);
      $display("bank %0d: %0d visits, %0d free entries now, %0d at the fewest", b, bank_visits, now, fewest);
    end
    check_counters("workload");
  endtask
