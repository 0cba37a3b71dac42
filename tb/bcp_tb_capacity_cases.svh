  // the capacity images, as model/gen_capacity_cases.py places them
  localparam int FULL_BANK = 1;
  localparam int S_BANK = (FULL_BANK + 3) % 4;
  localparam int CYCLE_LISTS = 3;
  localparam int CYCLE_LENGTH = 120;
  localparam int GAP_COPIES = 16;
  localparam int FLUSH_OFFSETS = 24;
  localparam int SLOT_COPIES = 16;
  localparam int RELEASES = 8;
  localparam int AGAIN_BANK = 3;
  localparam int AGAIN_GAPS = 12;
  localparam int AGAIN_FIRST_GAP = 8;
  localparam int RACE_GAP = 2;

  int capacity_gap = -1;
  int releases_used = 0;

  function automatic int full_var(int k);
    return v(FULL_BANK, k);
  endfunction

  function automatic int x_var(int k);
    return v((FULL_BANK + 1) % 4, k);
  endfunction

  function automatic int y_var(int k);
    return v((FULL_BANK + 2) % 4, k);
  endfunction

  function automatic int s_var(int k);
    return v((FULL_BANK + 3) % 4, k);
  endfunction

  // a fence that also ends on an ERROR lane, since no marker follows one
  task automatic fence_no_error(string where);
    int tag = push_fence();
    int waited = 0;
    while (!chk.marker_seen(tag) && !chk.error_seen) begin
      @(posedge clk);
      if (++waited > 20000)
        bench_fail($sformatf("cycle %0d: %s: no marker for tag %0d", cycle, where, tag));
    end
    if (chk.error_seen)
      bench_fail($sformatf("cycle %0d: %s: ERROR lane (no free entry, bank %0d)", cycle, where, chk.error_bank));
  endtask

  task automatic expect_free(int bank, int expected, string where);
    int now, fewest;
    read_bank_free(bank, now, fewest);
    if (now != expected)
      bench_fail($sformatf("cycle %0d: %s: BANK_FREE%0d reads %0d, expected %0d", cycle, where, bank, now, expected));
  endtask

  task automatic expect_relinks(longint previous, int expected, string where);
    longint now;
    read_counter(A_RELINKS, now);
    if (now - previous != expected)
      bench_fail($sformatf("cycle %0d: %s: %0d relinks, expected %0d", cycle, where, now - previous, expected));
  endtask

  // implied, with a reason clause that holds member
  task automatic expect_reason(bit [10:0] literal, bit [10:0] member, string where);
    expect_true(literal, where);
    if (!db.contains(chk.reason[literal[9:0]], member))
      bench_fail($sformatf("%s: %s implied by %s, which does not hold %s", where, lit_name(literal),
                           db.clause_text(chk.reason[literal[9:0]]), lit_name(member)));
  endtask

  // HANDBACKS as last read, so that a level needs one read to see its own hand-back
  longint handbacks_read = 0;

  task automatic read_handbacks();
    read_counter(A_HANDBACKS, handbacks_read);
  endtask

  // x relinks to r when !r follows !x by gap cycles, and the walk of r may hand the watch back
  task automatic handback_level(int x, int r, int gap, output bit handed, input string where);
    longint previous = handbacks_read;
    chk.current_level = 1;
    push_cmd(cmd_assign(neg(x), 1));
    push_cmd(cmd_assign(neg(r)), gap);
    fence_no_error(where);
    read_handbacks();
    handed = handbacks_read > previous;
  endtask

  // one watch leaves the full bank, which then has exactly one free entry
  task automatic release_one();
    longint relinks;
    if (releases_used == RELEASES)
      bench_fail("bench: no watch left to release from the full bank");
    read_counter(A_RELINKS, relinks);
    chk.current_level = 1;
    push_cmd(cmd_assign(neg(full_var(4 + releases_used)), 1));
    fence_no_error("release");
    releases_used++;
    expect_relinks(relinks, 1, "release");
    clear_all();
    expect_free(FULL_BANK, 1, "after one release");
  endtask

  // Bank 1 is loaded with all its entries. Three lists of 120 leave it and come back, so that every
  // entry released is taken again. A lost free bit shows as no space on the last insert.
  task automatic c_reuse();
    bit [10:0] lits[$];
    longint relinks;
    int tried = 0;
    case_begin("released_entries_reused");
    expect_free(FULL_BANK, 0, "at load");

    read_counter(A_RELINKS, relinks);
    for (int j = 0; j < CYCLE_LISTS; j++)
      lits.push_back(neg(full_var(1 + j)));
    chk.current_level = 1;
    push_assigns(lits);
    fence_no_error("lists leaving the bank");
    expect_relinks(relinks, CYCLE_LISTS * CYCLE_LENGTH, "lists leaving the bank");
    clear_all();
    expect_free(FULL_BANK, CYCLE_LISTS * CYCLE_LENGTH, "after the lists left");

    // the gap that hands back, while the bank has room
    read_handbacks();
    for (int d = 0; d < GAP_COPIES && capacity_gap < 0; d++) begin
      bit handed;
      handback_level(x_var(20 + d), full_var(20 + d), d, handed, "gap search");
      if (handed)
        capacity_gap = d;
      clear_all();
      tried++;
    end
    if (capacity_gap < 0)
      bench_fail($sformatf("no hand-back at gaps 0 to %0d", GAP_COPIES - 1));

    // the watches that the search moved into the bank leave it again
    lits.delete();
    for (int d = 0; d < tried; d++)
      lits.push_back(neg(full_var(20 + d)));
    chk.current_level = 1;
    push_assigns(lits);
    fence_no_error("gap copies leaving the bank");
    clear_all();
    expect_free(FULL_BANK, CYCLE_LISTS * CYCLE_LENGTH, "after the gap search");

    read_counter(A_RELINKS, relinks);
    lits.delete();
    for (int b = 0; b < 4; b++)
      if (b != FULL_BANK)
        for (int group = 0; group < 4; group++)
          lits.push_back(neg(v(b, 2 + group)));
    chk.current_level = 1;
    push_assigns(lits);
    fence_no_error("lists returning to the bank");
    expect_relinks(relinks, CYCLE_LISTS * CYCLE_LENGTH, "lists returning to the bank");
    clear_all();
    expect_free(FULL_BANK, 0, "after the lists returned");
    expect_entries("after the lists returned");
    case_pass($sformatf("%0d entries released and taken again, bank %0d full, hand-back gap %0d",
                        CYCLE_LISTS * CYCLE_LENGTH, FULL_BANK, capacity_gap));
  endtask

  // In (x, y, r, s) the insert into r of the full bank would be handed back, since the walk of r has
  // read its head. With no free entry it is answered with no space and takes s instead.
  task automatic c_no_space();
    int free_s, fewest;
    longint relinks;
    int x = x_var(40);
    int y = y_var(40);
    int r = full_var(40);
    int s = s_var(40);
    bit handed;
    case_begin("handback_no_space");
    read_handbacks();
    expect_free(FULL_BANK, 0, "ahead of the insert");
    read_bank_free(S_BANK, free_s, fewest);
    read_counter(A_RELINKS, relinks);
    handback_level(x, r, capacity_gap, handed, "insert into the full bank");
    if (handed)
      bench_fail("a hand-back into a bank without a free entry");
    expect_relinks(relinks, 1, "insert into the full bank");
    expect_free(FULL_BANK, 0, "after the insert");
    expect_free(S_BANK, free_s - 1, "the second candidate's bank");
    clear_all();

    chk.current_level = 1;
    push_cmd(cmd_assign(neg(y), 1, 1, neg(s)));
    push_cmd(cmd_assign(neg(r)));
    fence_no_error("the watch on s");
    expect_true(pos(x), "the watch on s");
    clear_all();
    case_pass($sformatf("no space at gap %0d, the watch moved to bank %0d", capacity_gap, S_BANK));
  endtask

  // a hand-back that stays takes the bank's last free entry and keeps it
  task automatic c_last_entry();
    bit handed = 0;
    int k;
    case_begin("handback_last_entry");
    read_handbacks();
    for (int t = 0; t < 2 && !handed; t++) begin
      k = 41 + t;
      release_one();
      handback_level(x_var(k), full_var(k), capacity_gap + t, handed, "hand-back into the last entry");
      if (handed) begin
        expect_true(pos(y_var(k)), "the hand-back visit");
        expect_free(FULL_BANK, 0, "after the keep link");
      end
      clear_all();
    end
    if (!handed)
      bench_fail($sformatf("no hand-back at gaps %0d and %0d with one free entry", capacity_gap, capacity_gap + 1));
    expect_entries("after the keep link");

    chk.current_level = 1;
    push_cmd(cmd_assign(neg(y_var(k)), 1, 1, neg(full_var(k))));
    fence_no_error("the kept watch");
    expect_true(pos(x_var(k)), "the kept watch");
    clear_all();
    case_pass($sformatf("kept in the last entry of bank %0d", FULL_BANK));
  endtask

  // The hand-back visit moves the watch to c in its own bank, which has no free entry but the one
  // reserved for the hand-back. The clause also has s in bank 0, where the move would go if c's bank
  // answered no space.
  task automatic c_move_in_bank();
    int x = x_var(43);
    int y = y_var(43);
    int r = full_var(43);
    int c = full_var(44);
    int s = s_var(43);
    int free_s, now_s, now_full, fewest;
    longint relinks;
    bit handed;
    case_begin("handback_move_in_bank");
    read_handbacks();
    release_one();
    read_bank_free(S_BANK, free_s, fewest);
    read_counter(A_RELINKS, relinks);
    handback_level(x, r, capacity_gap, handed, "move with a second candidate");
    if (!handed)
      bench_fail($sformatf("no hand-back at gap %0d with one free entry", capacity_gap));
    read_bank_free(S_BANK, now_s, fewest);
    read_bank_free(FULL_BANK, now_full, fewest);
    if (now_s != free_s)
      bench_fail($sformatf("cycle %0d: the hand-back visit moved to s instead of c: BANK_FREE%0d reads %0d and BANK_FREE%0d %0d (from %0d), expected 0 and %0d",
                           cycle, FULL_BANK, now_full, S_BANK, now_s, free_s, free_s));
    if (now_full != 0)
      bench_fail($sformatf("cycle %0d: BANK_FREE%0d reads %0d after the move to c, expected 0", cycle, FULL_BANK, now_full));
    expect_relinks(relinks, 2, "the relink and the move");
    clear_all();

    chk.current_level = 1;
    push_cmd(cmd_assign(neg(y), 1, 1, neg(r)));
    push_cmd(cmd_assign(neg(c), 0, 1, neg(s)));
    fence_no_error("the moved watch");
    expect_true(pos(x), "the moved watch");
    clear_all();
    expect_entries("after the move");
    case_pass($sformatf("moved to c in bank %0d with the reserved entry, bank %0d untouched", FULL_BANK, S_BANK));
  endtask

  // In (x, y, r, s), with r and s in the full bank, the hand-back takes the last free entry, and its
  // visit moves the watch to s, which must use that entry
  task automatic c_move_full();
    int x = x_var(45);
    int y = y_var(45);
    int r = full_var(45);
    int s = full_var(46);
    int now, fewest;
    bit handed;
    case_begin("dir_handback_move_full");
    read_handbacks();
    release_one();
    handback_level(x, r, capacity_gap, handed, "move into the last entry");
    if (!handed)
      bench_fail($sformatf("no hand-back at gap %0d with one free entry", capacity_gap));
    read_bank_free(FULL_BANK, now, fewest);
    if (now != 0 || fewest != 0)
      bench_fail($sformatf("BANK_FREE%0d reads %0d, fewest %0d, after the move, expected 0 and 0", FULL_BANK, now, fewest));
    expect_entries("after the move");

    chk.current_level = 2;
    push_cmd(cmd_assign(neg(y), 1));
    fence_no_error("assign of !y");
    expect_reason(pos(s), pos(x), "the moved watch");
    clear_all();
    case_pass($sformatf("hand-back moved to s in the last entry of bank %0d", FULL_BANK));
  endtask

  // As dir_handback_move_full, with the insert of (p, q, c, t) into c reaching the full bank in the
  // cycles of the move. The move keeps its entry, and the other insert falls back to t in bank 0.
  task automatic c_move_race();
    int x = x_var(48);
    int y = y_var(48);
    int r = full_var(48);
    int s = full_var(49);
    int p = x_var(47);
    int q = y_var(47);
    int c = full_var(47);
    int t = s_var(47);
    int free_t, fewest;
    longint previous;
    case_begin("dir_handback_move_race");
    read_handbacks();
    release_one();
    read_bank_free(S_BANK, free_t, fewest);
    previous = handbacks_read;
    chk.current_level = 1;
    push_cmd(cmd_assign(neg(x), 1));
    push_cmd(cmd_assign(neg(r)), capacity_gap);
    push_cmd(cmd_assign(neg(p)), RACE_GAP);
    fence_no_error("the move and the racing insert");
    read_handbacks();
    if (handbacks_read - previous != 1)
      bench_fail($sformatf("%0d hand-backs, expected 1", handbacks_read - previous));
    expect_free(FULL_BANK, 0, "after the move");
    expect_free(S_BANK, free_t - 1, "the racing insert's second candidate");
    expect_entries("after the race");

    // c is made false as well, since a relink into the full bank would meet no space
    chk.current_level = 2;
    push_cmd(cmd_assign(neg(y), 1));
    push_cmd(cmd_assign(neg(t), 0, 1, neg(c)));
    fence_no_error("the moved watch and the insert on t");
    expect_reason(pos(s), pos(x), "the moved watch");
    expect_reason(pos(q), pos(t), "the insert on t");
    clear_all();
    case_pass($sformatf("the move placed in its reserved entry, the racing insert moved to bank %0d", S_BANK));
  endtask

  // In a bank with entries to spare, !s follows !r at swept gaps until the move of the hand-back to s is
  // handed back again. It must keep its entry, so the bank's count and its fewest fall by one only. The
  // case runs first on its images, where every try only takes entries of the bank, so the count before
  // each level is also the fewest, and a second entry taken for a moment would show.
  task automatic c_move_again();
    int found = -1;
    case_begin("dir_handback_move_again");
    read_handbacks();
    for (int j = 0; j < AGAIN_GAPS && found < 0; j++) begin
      int x = v((AGAIN_BANK + 1) % 4, 70 + j);
      int y = v((AGAIN_BANK + 3) % 4, 70 + j);
      int r = v(AGAIN_BANK, 70 + 2 * j);
      int s = v(AGAIN_BANK, 71 + 2 * j);
      int free_b, fewest_b, free_x, fewest_x, now, fewest;
      longint previous = handbacks_read;
      read_bank_free(AGAIN_BANK, free_b, fewest_b);
      read_bank_free((AGAIN_BANK + 1) % 4, free_x, fewest_x);
      if (fewest_b != free_b)
        bench_fail($sformatf("BANK_FREE%0d reads %0d with %0d at the fewest, so a dip would not show", AGAIN_BANK, free_b, fewest_b));
      chk.current_level = 1;
      push_cmd(cmd_assign(neg(x), 1));
      push_cmd(cmd_assign(neg(r)), capacity_gap);
      push_cmd(cmd_assign(neg(s)), AGAIN_FIRST_GAP + j);
      fence_no_error("the move handed back again");
      read_handbacks();
      if (handbacks_read - previous == 2) begin
        found = AGAIN_FIRST_GAP + j;
        expect_reason(pos(y), pos(x), "the second hand-back visit");
        read_bank_free(AGAIN_BANK, now, fewest);
        if (now != free_b - 1 || fewest != free_b - 1)
          bench_fail($sformatf("BANK_FREE%0d reads %0d, fewest %0d, from %0d and %0d, expected one entry taken",
                               AGAIN_BANK, now, fewest, free_b, fewest_b));
        expect_free((AGAIN_BANK + 1) % 4, free_x + 1, "x's bank");
        clear_all();

        // the watch kept on s is found by a walk of s
        chk.current_level = 1;
        push_cmd(cmd_assign(neg(s), 1, 1, neg(x)));
        push_cmd(cmd_assign(neg(r)));
        fence_no_error("walk of s");
        expect_reason(pos(y), pos(s), "the watch kept on s");
      end
      clear_all();
    end
    if (found < 0)
      bench_fail($sformatf("no second hand-back with !s %0d to %0d cycles after !r", AGAIN_FIRST_GAP,
                           AGAIN_FIRST_GAP + AGAIN_GAPS - 1));
    expect_entries("after the second hand-back");
    case_pass($sformatf("moved to s and handed back again with !s %0d cycles after !r", found));
  endtask

  // A flush at every offset of a hand-back into the last free entry, for a visit that stays and one that
  // moves on in the bank. The watch then lies on x, r or c, and a walk of r and c moves it back to x, so
  // the bank must end with its one free entry. A leaked entry makes a later relink meet no space.
  task automatic c_flush_offsets();
    longint handbacks0, handbacks1;
    case_begin("handback_flush_offsets");
    release_one();
    read_counter(A_HANDBACKS, handbacks0);
    for (int variant = 0; variant < 2; variant++)
      for (int offset = 0; offset < FLUSH_OFFSETS; offset++) begin
        int k = variant ? 80 + offset : 50 + offset;
        int x = x_var(k);
        int r = full_var(k);
        int c = full_var(110 + offset);
        int tag, waited;
        int vars[$];
        chk.current_level = 1;
        push_cmd(cmd_assign(neg(x), 1));
        push_cmd(cmd_assign(neg(r)), capacity_gap);
        tag = push_flush(offset);
        waited = 0;
        while (!chk.marker_seen(tag) && !chk.error_seen) begin
          @(posedge clk);
          if (++waited > 20000)
            bench_fail($sformatf("cycle %0d: offset %0d: no FLUSH_DONE", cycle, offset));
        end
        if (chk.error_seen)
          bench_fail($sformatf("cycle %0d: variant %0d, flush at offset %0d: ERROR lane (no free entry, bank %0d)",
                               cycle, variant, offset, chk.error_bank));
        vars_from_level(1, vars);
        push_unassigns(vars);
        fence_no_error("unassigns after the flush");

        chk.current_level = 1;
        push_cmd(cmd_assign(neg(r), 1, variant, neg(c)));
        fence_no_error("walk of r and c");
        clear_all();
      end
    read_counter(A_HANDBACKS, handbacks1);
    if (handbacks1 == handbacks0)
      bench_fail("no hand-back in the flush sweep");
    expect_free(FULL_BANK, 1, "after the flush sweep");
    expect_entries("after the flush sweep");
    case_pass($sformatf("%0d offsets in two variants, %0d hand-backs, every watch and entry accounted for",
                        FLUSH_OFFSETS, handbacks1 - handbacks0));
  endtask

  // A kept hand-back is linked with y, the clause's other watch, as its blocker, and a walk of r with y
  // true must skip it. The hand-back visit takes the walker's next slot, whose number is the walker's
  // visit count since the core reset, so copies are tried until every slot of every walker has kept one.
  task automatic c_kept_every_slot();
    case_begin("kept_blocker_every_slot");
    read_handbacks();
    for (int bank = 0; bank < 4; bank++) begin
      int kept[$];
      bit [7:0] slots = 0;
      int shift = 0;
      longint visits0, visits1, skips0, skips1, relinks0, relinks1;
      bit [10:0] lits[$];
      for (int i = 0; i < SLOT_COPIES && slots != 8'hFF; i++) begin
        int k = 1 + SLOT_COPIES * bank + i;
        longint walker;
        bit handed;
        read_counter(A_BANK_VISITS0 + 12'(4 * bank), walker);
        handback_level(v((bank + 1) % 4, k), v(bank, k), capacity_gap + shift, handed, "slot copy");
        expect_true(pos(v((bank + 2) % 4, k)), $sformatf("bank %0d, copy %0d", bank, i));
        if (handed && !slots[int'(walker % 8)]) begin
          slots[int'(walker % 8)] = 1;
          kept.push_back(k);
        end
        if (!handed)
          shift = shift == 0 ? 1 : shift == 1 && capacity_gap > 0 ? -1 : 0;
        clear_all();
      end
      if (slots != 8'hFF)
        bench_fail($sformatf("walker %0d: kept hand-backs in slots %08b only", bank, slots));

      foreach (kept[i])
        lits.push_back(pos(v((bank + 2) % 4, kept[i])));
      chk.current_level = 1;
      push_assigns(lits);
      fence_no_error("blockers true");
      read_counter(A_VISITS, visits0);
      read_counter(A_SKIPS, skips0);
      read_counter(A_RELINKS, relinks0);
      lits.delete();
      foreach (kept[i])
        lits.push_back(neg(v(bank, kept[i])));
      chk.current_level = 2;
      push_assigns(lits);
      fence_no_error("walk of the kept watches");
      read_counter(A_VISITS, visits1);
      read_counter(A_SKIPS, skips1);
      read_counter(A_RELINKS, relinks1);
      if (visits1 - visits0 != 8 || skips1 - skips0 != 8 || relinks1 != relinks0)
        bench_fail($sformatf("walker %0d: the walks of r gave %0d visits, %0d skips and %0d relinks, expected 8, 8 and 0",
                             bank, visits1 - visits0, skips1 - skips0, relinks1 - relinks0));
      clear_all();
    end
    case_pass("a kept hand-back in every visit slot of every walker, each skipped on its true blocker");
  endtask

  task automatic relink_capacity();
    watchdog_cycles = cycle + 100000;
    ready_pct = 100;
    image_root = "tests/cases/capacity/";
    reload("bank1");
    c_reuse();
    c_no_space();
    c_last_entry();
    c_move_in_bank();
    c_move_full();
    c_move_race();
    c_flush_offsets();
    check_counters("capacity");
    reload("slots");
    c_move_again();
    c_kept_every_slot();
    check_counters("slots");
    image_root = "tests/cases/bench/";
  endtask
