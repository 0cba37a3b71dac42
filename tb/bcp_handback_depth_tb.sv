module bcp_handback_depth_tb;
  string test_name = "handback_depth";
  int target_gap = 30;

  `include "bcp_engine_harness.svh"

  initial
    void'($value$plusargs("target_gap=%d", target_gap));

  // the variables of model/gen_handback_depth.py
  localparam int SKIPS = 60;
  localparam int MOVERS = 10;
  localparam int BLOCKERS = 60;
  localparam int LONG_K = 1;
  localparam int TARGET_K = 2;
  localparam int SOURCE_K = 3;
  localparam int BLOCKER_K = 10;
  localparam int FREE_K = 30;

  // each group must hand back at least this many watches
  localparam int HANDBACKS_MIN = 12;

  function automatic int source_var(int group, int source);
    return v(source, SOURCE_K + (source - group + 4) % 4 - 1);
  endfunction

  // the free literal x of moving clause n, counted over the groups in order
  function automatic bit [10:0] free_literal(int n);
    return pos(v(n % 4, FREE_K + n / 4));
  endfunction

  task automatic c_handback_depth();
    bit [10:0] blockers[$];
    bit [10:0] sources[$];
    bit [10:0] frees[$];
    bit skipping;
    bit [31:0] earlier, later;
    longint implied;
    int vars[$];
    int total = 0;

    case_begin("handback_depth");
    start_up();
    image_root = "tests/cases/handback_depth/";
    load_db("depth");

    // every skip's blocker true, kept for all groups
    for (int j = 0; j < BLOCKERS; j++)
      blockers.push_back(pos(v(j % 4, BLOCKER_K + j / 4)));
    chk.current_level = 1;
    push_assigns(blockers);
    fence();

    for (int group = 0; group < 4; group++) begin
      sources.delete();
      for (int source = 0; source < 4; source++)
        if (source != group)
          sources.push_back(neg(source_var(group, source)));
      reg_read(A_HANDBACKS, earlier);
      implied = chk.n_implied;

      // a and the three sources fall together, and r falls at the gap while walker b is still on the list of a
      chk.current_level = 2;
      push_cmd(cmd_assign(neg(v(group, LONG_K)), 1, 1, sources[0]));
      push_cmd(cmd_assign(sources[1], 0, 1, sources[2]));
      push_cmd(cmd_assign(neg(v(group, TARGET_K))), target_gap);

      // In groups 2 and 3 every x is made true behind r, after the moving visits have passed their blockers, so
      // the hand-back visits are skips. Their lists of r are short, and walker b takes hand-backs while the
      // bank is still pushing them, which sends some through the write buffer straight to the front.
      skipping = group >= 2;
      if (skipping) begin
        frees.delete();
        for (int n = 3 * MOVERS * group; n < 3 * MOVERS * (group + 1); n++)
          frees.push_back(free_literal(n));
        push_assigns(frees, 0);
      end
      fence();
      reg_read(A_HANDBACKS, later);
      total += later - earlier;
      if (!skipping)
        check(chk.n_implied - implied == 3 * MOVERS,
              $sformatf("group %0d: %0d implied, one for each of the %0d moving clauses", group, chk.n_implied - implied,
                        3 * MOVERS));
      check(later - earlier >= HANDBACKS_MIN,
            $sformatf("group %0d: HANDBACKS rose by %0d, at least %0d expected", group, later - earlier, HANDBACKS_MIN));

      vars_from_level(2, vars);
      push_unassigns(vars);
      fence();

      // The moving clauses stay on r after the undo, and in groups 2 and 3 their hand-backs were skips that
      // relinked the queued entries unread. r and the sources fall again with every x free, so each entry's
      // clause is fetched through the pointer it was linked back with and must imply its x.
      implied = chk.n_implied;
      chk.current_level = 2;
      push_assigns({neg(v(group, TARGET_K)), sources});
      fence();
      check(chk.n_implied - implied == 3 * MOVERS,
            $sformatf("group %0d again: %0d implied through the relinked entries, %0d expected", group,
                      chk.n_implied - implied, 3 * MOVERS));

      vars_from_level(2, vars);
      push_unassigns(vars);
      fence();
      chk.current_level = 1;
    end

    check_counters("after the groups");
    case_pass($sformatf("%0d hand-backs in four groups", total));
  endtask

  // main sequence

  initial begin
    #0.002;
    void'($urandom(seed));
    c_handback_depth();
    if (!bench_failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
