  // lanes of the implication port, kept while a case asks for them

  bit lane_record = 0;
  bit [31:0] recorded_lanes[$];

  always @(posedge clk)
    if (lane_record && rst_n === 1'b1 && imp_valid === 1'b1 && imp_ready === 1'b1)
      for (int i = 0; i < 4; i++)
        if (imp_data[32 * i + 29 +: 3] != K_EMPTY)
          recorded_lanes.push_back(imp_data[32 * i +: 32]);

  // The skip lists of the basic database hold (listed, t, filler). With every filler false, a visit finds
  // its candidate false and can test t only once the implication port has room again.
  task automatic m_final_test_waits();
    bit [10:0] lits[$];
    int filler = 10;
    case_begin("final_test_waits_for_lanes");
    chk.current_level = 1;
    for (int bank = 0; bank < 4; bank++) begin
      for (int i = 0; i < db.list_len[pos(listed(bank))]; i++)
        lits.push_back(neg(v(bank, filler++)));
      lits.push_back(neg(listed(bank)));
    end
    push_assigns(lits);
    fence();
    expect_true(pos(VT), "every filler false");

    // t is left unit here, so no fence follows until the walks have implied it again
    push_cmd(cmd_unassign(VT));

    // back up the chain behind imp_ready, then walk the four lists again
    stall_cycles = 100000;
    push_cmd(cmd_assign(pos(chain(0))));
    wait_sent();
    wait_cycles(400);
    for (int bank = 0; bank < 4; bank++)
      push_cmd(cmd_propagate(neg(listed(bank))));
    wait_sent();
    wait_cycles(60);
    stall_cycles = 0;
    fence();
    expect_true(pos(VT), "walks held behind the implication port");
    expect_true(pos(chain(40)), "chain held behind the implication port");
    clear_all();
    case_pass("every list walked again behind a full implication port, t implied");
  endtask

  // The fetch leaves with the blocker check in every walker, so with nothing else in flight a binary
  // clause gives its implication the same number of cycles after the ASSIGN in all four banks.
  task automatic m_walker_latency();
    longint latency[4];
    case_begin("walker_latency_equal");
    for (int k = 36; k < 40; k++) begin
      bit [31:0] word = cmd_assign(pos(chain(k)), 1);
      chk.current_level = 1;
      push_cmd(word);
      fence();
      expect_true(pos(chain(k + 1)), $sformatf("link %0d", k));
      latency[k % 4] = chk.implied_cycle[chain(k + 1)] - sent_cycle(word);
      clear_all();
    end
    $display("ASSIGN to IMPLIED, walkers 0 to 3: %0d %0d %0d %0d cycles", latency[0], latency[1], latency[2], latency[3]);
    for (int bank = 1; bank < 4; bank++)
      if (latency[bank] != latency[0])
        bench_fail($sformatf("walker %0d implies after %0d cycles, walker 0 after %0d", bank, latency[bank], latency[0]));
    case_pass($sformatf("%0d cycles in every walker", latency[0]));
  endtask

  // A watch handed back and kept on r is linked with y, the other watch, as its blocker. With y true a
  // later walk of r must skip it, where a wrong blocker would fetch the clause and relink it to x.
  task automatic m_keep_blocker(inout int k);
    case_begin("kept_watch_blocker");
    for (int bank = 0; bank < 4; bank++) begin
      bit handed = 0;
      for (int copy = 0; copy < 2; copy++) begin
        int x = v((bank + 1) % 4, k);
        int y = v((bank + 2) % 4, k);
        int r = v(bank, k);
        longint previous, now, visits0, visits1, skips0, skips1, relinks0, relinks1;
        k += 5;
        if (handed)
          continue;
        read_counter(A_HANDBACKS, previous);
        chk.current_level = 1;
        push_cmd(cmd_assign(neg(x), 1));
        push_cmd(cmd_assign(neg(r)), keep_gap + copy);
        fence();
        expect_true(pos(y), $sformatf("bank %0d, gap %0d", bank, keep_gap + copy));
        read_counter(A_HANDBACKS, now);
        handed = now > previous;
        clear_all();
        if (!handed)
          continue;

        push_cmd(cmd_assign(pos(y), 1));
        fence();
        read_counter(A_VISITS, visits0);
        read_counter(A_SKIPS, skips0);
        read_counter(A_RELINKS, relinks0);
        chk.current_level = 2;
        push_cmd(cmd_assign(neg(r), 1));
        fence();
        read_counter(A_VISITS, visits1);
        read_counter(A_SKIPS, skips1);
        read_counter(A_RELINKS, relinks1);
        if (visits1 - visits0 != 1 || skips1 - skips0 != 1 || relinks1 != relinks0)
          bench_fail($sformatf("bank %0d: the walk of r gave %0d visits, %0d skips and %0d relinks, expected 1, 1 and 0",
                               bank, visits1 - visits0, skips1 - skips0, relinks1 - relinks0));
        clear_all();
      end
      if (!handed)
        bench_fail($sformatf("bank %0d: no hand-back at gaps %0d and %0d, so no kept watch to walk", bank, keep_gap, keep_gap + 1));
    end
    case_pass("the kept watch skipped on its true blocker in every bank");
  endtask

  // Sources of the deferred database made false over targets that are already false: the four walkers
  // find a conflict at every visit while ASSIGNs of targets' other values give conflicts without reason
  // from the trail, so five lanes can meet in one cycle. Every conflict must arrive exactly once. Each
  // round sends one more lane ahead of the storm, which moves its five-lane cycles to other queue places.
  localparam int FIVE_LANE_ROUNDS = 32;

  task automatic m_five_lanes();
    int sources[$];
    int targets[$];
    case_begin("five_lanes_a_cycle");
    for (int bank = 0; bank < 4; bank++) begin
      sources.push_back(v(bank, 1));
      for (int i = 0; i < 90; i++)
        targets.push_back(v((bank + 1 + i % 3) % 4, 2 + (bank * 90 + i) / 3));
    end
    for (int round = 0; round < FIVE_LANE_ROUNDS; round++)
      five_lane_round(sources, targets, round);
    case_pass($sformatf("%0d rounds of 360 conflicts from the walkers and 80 from the trail, each once", FIVE_LANE_ROUNDS));
  endtask

  task automatic five_lane_round(int sources[$], int targets[$], int round, bit held = 0);
    bit [10:0] lits[$];
    int seen[int];
    int reasons = 0;
    int no_reason = 0;

    // every clause satisfied by its source, every target false
    chk.current_level = 1;
    foreach (sources[i])
      lits.push_back(pos(sources[i]));
    foreach (targets[i])
      lits.push_back(neg(targets[i]));
    push_assigns(lits);
    for (int i = 0; i < round; i++)
      push_cmd(cmd_assign(neg(sources[i % 4])));
    fence();
    if (chk.conflict_seen)
      bench_fail("a conflict with every clause satisfied");

    // the sources are left unit here, and the next level falsifies them
    push_unassigns(sources);
    chk.current_level = 2;
    lits.delete();
    foreach (sources[i])
      lits.push_back(neg(sources[i]));
    recorded_lanes.delete();
    lane_record = 1;
    if (held)
      stall_cycles = 100000;
    push_assigns(lits);
    for (int i = 0; i < 80; i += 2)
      push_cmd(cmd_assign(pos(targets[i]), 0, 1, pos(targets[i + 1])));
    if (held) begin
      wait_cycles(400);
      stall_cycles = 0;
    end
    fence();
    lane_record = 0;

    foreach (recorded_lanes[i])
      if (recorded_lanes[i][31:29] == K_CONFLICT) begin
        if (recorded_lanes[i][28])
          no_reason++;
        else begin
          reasons++;
          seen[int'(recorded_lanes[i][20:11])] = 1;
        end
      end
    if (reasons != 360 || seen.num() != 360 || no_reason != 80)
      bench_fail($sformatf("round %0d: %0d CONFLICT lanes naming %0d clauses and %0d without reason, expected 360, 360 and 80",
                           round, reasons, seen.num(), no_reason));
    flush_and_clear();
  endtask

  // The same storm with imp_ready held low until every walker and the trail wait on the queue. The
  // walkers' lanes are approved four cycles ahead and the trail's one, so the release brings the first
  // walker lanes together with a trail conflict, five in one cycle, and the fifth goes one row on.
  localparam int HELD_ROUNDS = 8;

  task automatic m_five_lanes_held();
    int sources[$];
    int targets[$];
    case_begin("five_lanes_after_stall");
    for (int bank = 0; bank < 4; bank++) begin
      sources.push_back(v(bank, 1));
      for (int i = 0; i < 90; i++)
        targets.push_back(v((bank + 1 + i % 3) % 4, 2 + (bank * 90 + i) / 3));
    end
    for (int round = 0; round < HELD_ROUNDS; round++)
      five_lane_round(sources, targets, round, 1);
    case_pass($sformatf("%0d rounds released after a full implication port, every conflict once", HELD_ROUNDS));
  endtask
