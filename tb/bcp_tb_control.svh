  // search controllers, run once a cycle after the port samples

  int ctl_mode = 0;

  localparam int CTL_NONE = 0;
  localparam int CTL_SEARCH = 1;
  localparam int CTL_RANDOM = 2;

  // search: chronological DPLL, lowest free variable decided false first

  localparam int S_DECIDE = 0;
  localparam int S_WAIT = 1;
  localparam int S_FLUSH = 2;
  localparam int S_DONE = 3;

  int s_state = S_DONE;
  int s_num_vars = 0;
  bit [10:0] s_decision[$];
  bit s_flipped[$];
  int s_fence_tag = 0;
  int s_flush_tag = 0;
  int s_events = 0;
  int s_event_cap = 0;
  int s_conflicts = 0;
  string s_result = "";
  longint s_first_cycle = -1;
  longint s_last_cycle = 0;
  bit [31:0] s_trace[$];

  function automatic void search_event(bit conflict);
    bit [31:0] expected;
    bit [10:0] literal = s_decision[s_decision.size() - 1];
    bit flipped = s_flipped[s_flipped.size() - 1];
    if (s_events >= s_trace.size())
      bench_fail($sformatf("cycle %0d: search event %0d beyond the model's trace", cycle, s_events));
    expected = s_trace[s_events];
    if (expected[10:0] != literal || expected[12] != conflict || expected[13] != flipped)
      bench_fail($sformatf("cycle %0d: search event %0d is %s%s%s, the model has %s%s%s", cycle, s_events,
                           lit_name(literal), conflict ? " conflict" : " ok", flipped ? " flipped" : "",
                           lit_name(expected[10:0]), expected[12] ? " conflict" : " ok", expected[13] ? " flipped" : ""));
    s_events++;
    s_conflicts += conflict;
  endfunction

  function automatic void search_open(bit [10:0] literal, bit flipped);
    chk.current_level = s_decision.size() + 1;
    s_decision.push_back(literal);
    s_flipped.push_back(flipped);
    push_cmd(cmd_assign(literal, 1));
    s_fence_tag = push_fence();
    s_state = S_WAIT;
  endfunction

  function automatic void search_decide();
    int free_var = -1;
    if (s_events >= s_event_cap) begin
      s_result = "cap";
      s_state = S_DONE;
      return;
    end
    for (int x = 0; x < s_num_vars; x++)
      if (!chk.assigned[x]) begin
        free_var = x;
        break;
      end
    if (free_var < 0) begin
      s_result = "sat";
      s_state = S_DONE;
      return;
    end
    search_open(neg(free_var), 0);
  endfunction

  function automatic void search_step();
    case (s_state)
      S_DECIDE: search_decide();
      S_WAIT: begin
        if (chk.conflict_seen) begin
          s_flush_tag = push_flush();
          s_state = S_FLUSH;
        end else if (chk.marker_seen(s_fence_tag)) begin
          if (chk.deferred_open(chk.seq + 1)) begin
            foreach (chk.deferred[i])
              if (chk.deferred_seq[i] == 0)
                push_cmd(cmd_propagate(chk.deferred[i]));
            s_fence_tag = push_fence();
          end else begin
            search_event(0);
            s_last_cycle = cycle;
            search_decide();
          end
        end
      end
      S_FLUSH: begin
        if (chk.marker_seen(s_flush_tag)) begin
          int undo[$];
          bit [10:0] literal;
          search_event(1);
          s_last_cycle = cycle;
          while (s_flipped.size() && s_flipped[s_flipped.size() - 1]) begin
            void'(s_decision.pop_back());
            void'(s_flipped.pop_back());
          end
          if (s_decision.size() == 0) begin
            s_result = "unsat";
            s_state = S_DONE;
            return;
          end
          if (s_events >= s_event_cap) begin
            s_result = "cap";
            s_state = S_DONE;
            return;
          end
          vars_from_level(s_decision.size(), undo);
          push_unassigns(undo);
          literal = negate(s_decision.pop_back());
          void'(s_flipped.pop_back());
          search_open(literal, 1);
        end
      end
      default: ;
    endcase
  endfunction

  // random traffic: levels of random assigns with fences, backtracking,
  // flushes at random points and a few malformed commands

  localparam int R_IDLE = 0;
  localparam int R_WAIT = 1;
  localparam int R_FLUSH = 2;
  localparam int R_PAUSE = 3;
  localparam int R_DONE = 4;

  int r_state = R_DONE;
  int r_levels = 0;
  int r_level_budget = 0;
  int r_fence_tag = 0;
  int r_flush_tag = 0;
  longint r_flush_at = -1;
  int r_pause_every = 40;
  int r_since_pause = 0;
  int r_max_gap = 2;
  int r_extra_max = 6;
  int r_vars[$];
  int r_opened = 0;
  int r_flushes = 0;
  int r_backtracks = 0;

  function automatic int random_free_var();
    for (int tries = 0; tries < 50; tries++) begin
      int x = r_vars[$urandom_range(0, r_vars.size() - 1)];
      if (!chk.assigned[x])
        return x;
    end
    return -1;
  endfunction

  function automatic int random_gap();
    return ($urandom_range(0, 3) == 0) ? $urandom_range(0, r_max_gap) : 0;
  endfunction

  function automatic void random_open_level();
    bit [10:0] first[$];
    int extra;
    r_levels++;
    r_opened++;
    chk.current_level = r_levels;
    for (int i = 0; i < 1 + $urandom_range(0, 1); i++) begin
      int x = random_free_var();
      if (x >= 0 && !(first.size() && first[0][9:0] == x))
        first.push_back({1'($urandom_range(0, 1)), 10'(x)});
    end
    if (first.size() == 0) begin
      r_levels--;
      random_backtrack();
      return;
    end
    push_assigns(first, 1, random_gap());
    extra = $urandom_range(0, r_extra_max);
    for (int i = 0; i < extra; i++) begin
      int pick = $urandom_range(0, 19);
      int x;
      if (pick == 0) begin
        // a variable of an earlier level, either value
        x = r_vars[$urandom_range(0, r_vars.size() - 1)];
        if (chk.assigned[x] && chk.level_of[x] < r_levels)
          push_cmd(cmd_assign({1'($urandom_range(0, 1)), 10'(x)}), random_gap());
      end else if (pick == 1) begin
        push_cmd({4'($urandom_range(6, 15)), 28'($urandom)}, random_gap());
      end else if (pick == 2) begin
        x = r_vars[$urandom_range(0, r_vars.size() - 1)];
        if (chk.assigned[x] && chk.level_of[x] < r_levels)
          push_cmd(cmd_propagate({chk.value[x] ^ 1'($urandom_range(0, 1)), 10'(x)}), random_gap());
      end else begin
        x = random_free_var();
        if (x >= 0)
          push_cmd(cmd_assign({1'($urandom_range(0, 1)), 10'(x)}), random_gap());
      end
    end
    r_fence_tag = push_fence(random_gap());
    r_flush_at = ($urandom_range(0, 9) == 0) ? cycle + $urandom_range(0, 60) : -1;
    r_state = R_WAIT;
  endfunction

  function automatic void random_backtrack();
    int undo[$];
    int keep = $urandom_range(0, r_levels > 0 ? r_levels - 1 : 0);
    vars_from_level(keep + 1, undo);
    r_levels = keep;
    chk.current_level = r_levels;
    r_backtracks++;
    r_flush_at = -1;
    push_unassigns(undo, random_gap());
    r_fence_tag = push_fence(random_gap());
    r_state = R_WAIT;
  endfunction

  function automatic void random_step();
    case (r_state)
      R_IDLE: begin
        if (r_level_budget <= 0) begin
          r_state = R_DONE;
          return;
        end
        if (r_since_pause >= r_pause_every) begin
          r_since_pause = 0;
          r_state = R_PAUSE;
          return;
        end
        r_since_pause++;
        r_level_budget--;
        if (r_levels > 0 && ($urandom_range(0, 99) < 20 || r_levels >= 10 || chk.count_assigned() > r_vars.size() * 3 / 4))
          random_backtrack();
        else
          random_open_level();
      end
      R_WAIT: begin
        if (chk.conflict_seen || (r_flush_at >= 0 && cycle >= r_flush_at)) begin
          r_flush_tag = push_flush(random_gap());
          r_flush_at = -1;
          r_flushes++;
          r_state = R_FLUSH;
        end else if (chk.marker_seen(r_fence_tag)) begin
          if (chk.deferred_open(chk.seq + 1)) begin
            foreach (chk.deferred[i])
              if (chk.deferred_seq[i] == 0)
                push_cmd(cmd_propagate(chk.deferred[i]), random_gap());
            r_fence_tag = push_fence(random_gap());
          end else
            r_state = R_IDLE;
        end
      end
      R_FLUSH: begin
        if (chk.marker_seen(r_flush_tag)) begin
          int undo[$];
          vars_from_level(r_levels > 0 ? r_levels : 1, undo);
          if (r_levels > 0)
            r_levels--;
          chk.current_level = r_levels;
          push_unassigns(undo, random_gap());
          r_fence_tag = push_fence(random_gap());
          r_state = R_WAIT;
        end
      end
      default: ;
    endcase
  endfunction

  // a controller that waits this long for a marker has lost it
  longint ctl_marker_count = 0;
  longint ctl_last_progress = 0;

  function automatic void control_step();
    if (chk == null)
      return;
    if (chk.tag_kind.num() != ctl_marker_count || ctl_mode == CTL_NONE) begin
      ctl_marker_count = chk.tag_kind.num();
      ctl_last_progress = cycle;
    end else if (cycle - ctl_last_progress > 20000)
      bench_fail($sformatf("cycle %0d: no marker for 20000 cycles, %0d outstanding", cycle, chk.markers.size()));
    case (ctl_mode)
      CTL_SEARCH: search_step();
      CTL_RANDOM: random_step();
      default: ;
    endcase
  endfunction
