package bcp_checker_pkg;
  import bcp_tb_pkg::*;
  import bcp_db_pkg::*;

  // the bench's view of the assignment table, built from the commands sent
  // and the lanes received, and every check made on the implication port
  class bcp_checker;
    bcp_db db;
    longint cycle;
    bit verbose;

    // view of the table
    bit assigned[MAX_VARS];
    bit value[MAX_VARS];
    bit decided[MAX_VARS];
    int reason[MAX_VARS];
    int level_of[MAX_VARS];
    longint implied_cycle[MAX_VARS];
    int current_level;

    // commands in flight
    longint seq;
    longint last_work_seq;
    longint last_marker_seq;
    marker_t markers[$];
    pending_assign_t assigns[$];
    pending_unassign_t unassigns[$];
    bit [10:0] deferred[$];
    longint deferred_seq[$];

    // state seen on the port
    bit conflict_seen;
    bit error_seen;
    int error_bank;
    int tag_kind[int];
    longint tag_cycle[int];
    longint last_marker_cycle;
    int closure_checks;
    int closure_skips;
    bit must_flush_tag[int];

    // counts since the last counter clear
    longint n_commands;
    longint n_bad;
    longint bad_queued;
    longint bad_slack;
    longint n_implied;
    longint n_deferred;
    longint n_conflicts;
    longint n_reason_conflicts;
    longint n_beats;

    function new(bcp_db db);
      this.db = db;
      reset();
    endfunction

    function void reset();
      for (int i = 0; i < MAX_VARS; i++) begin
        assigned[i] = 0;
        value[i] = 0;
        decided[i] = 0;
        reason[i] = 0;
        level_of[i] = 0;
      end
      current_level = 0;
      seq = 0;
      last_work_seq = 0;
      last_marker_seq = 0;
      markers.delete();
      assigns.delete();
      unassigns.delete();
      deferred.delete();
      deferred_seq.delete();
      conflict_seen = 0;
      error_seen = 0;
      error_bank = -1;
      tag_kind.delete();
      tag_cycle.delete();
      must_flush_tag.delete();
      clear_counts();
    endfunction

    function void clear_counts();
      n_commands = 0;
      n_bad = 0;
      bad_queued = 0;
      bad_slack = 0;
      n_implied = 0;
      n_deferred = 0;
      n_conflicts = 0;
      n_reason_conflicts = 0;
      n_beats = 0;
    endfunction

    function void fail(string msg);
      bench_fail($sformatf("cycle %0d: %s", cycle, msg));
    endfunction

    // literal values in the view

    function bit is_true(bit [10:0] literal);
      return assigned[literal[9:0]] && value[literal[9:0]] != literal[10];
    endfunction

    function bit is_false(bit [10:0] literal);
      return assigned[literal[9:0]] && value[literal[9:0]] == literal[10];
    endfunction

    function void set_true(bit [10:0] literal, bit is_decision, int pointer);
      int x = literal[9:0];
      assigned[x] = 1;
      value[x] = !literal[10];
      decided[x] = is_decision;
      reason[x] = pointer;
      level_of[x] = current_level;
    endfunction

    function void clear_var(int x);
      assigned[x] = 0;
      decided[x] = 0;
    endfunction

    function bit idle();
      return markers.size() == 0 && last_work_seq <= last_marker_seq;
    endfunction

    function int pending_assign_index(int x);
      for (int i = assigns.size() - 1; i >= 0; i--)
        if (assigns[i].literal[9:0] == x[9:0])
          return i;
      return -1;
    endfunction

    // a transfer on the decision port

    function void on_command(bit [31:0] word);
      seq++;
      n_commands++;
      if (verbose)
        $display("%0d: cmd %0d %s", cycle, seq, cmd_name(word));
      case (word[31:28])
        OP_ASSIGN: begin
          on_assign(word[10:0]);
          if (word[26])
            on_assign(word[21:11]);
          last_work_seq = seq;
        end
        OP_UNASSIGN: begin
          on_unassign(int'(word[9:0]));
          if (word[26])
            on_unassign(int'(word[20:11]));
        end
        OP_PROPAGATE: begin
          if (is_true(word[10:0])) begin
            last_work_seq = seq;
            for (int i = 0; i < deferred.size(); i++)
              if (deferred[i] == word[10:0] && deferred_seq[i] == 0)
                deferred_seq[i] = seq;
          end else begin
            n_bad++;
            bad_queued++;
          end
        end
        OP_FLUSH: begin
          marker_t mk;
          // a malformed command still queued may be dropped by the flush before it is judged
          bad_slack += bad_queued;
          bad_queued = 0;
          if (unassigns.size() != 0)
            fail("bench: FLUSH sent while unassigns wait for a marker");
          foreach (markers[i])
            markers[i].flushable = 1;
          mk.is_flush = 1;
          mk.tag = word[15:0];
          mk.seq = seq;
          mk.flushable = 0;
          mk.must_flush = 0;
          markers.push_back(mk);
          last_marker_seq = seq;
        end
        OP_FENCE: begin
          marker_t mk;
          mk.is_flush = 0;
          mk.tag = word[15:0];
          mk.seq = seq;
          mk.flushable = 0;
          mk.must_flush = must_flush_tag.exists(int'(word[15:0]));
          markers.push_back(mk);
          last_marker_seq = seq;
        end
        default: begin
          n_bad++;
          bad_queued++;
        end
      endcase
    endfunction

    function void on_assign(bit [10:0] literal);
      pending_assign_t pa;
      int x = literal[9:0];
      pa.literal = literal;
      pa.seq = seq;
      pa.got_conflict = 0;
      pa.expect_conflict = 0;
      if (!assigned[x])
        set_true(literal, 1, 0);
      else if (is_false(literal))
        pa.expect_conflict = 1;
      assigns.push_back(pa);
    endfunction

    function void on_unassign(int x);
      pending_unassign_t pu;
      if (last_work_seq > last_marker_seq)
        fail("bench: UNASSIGN sent before a marker closes the work ahead of it");
      if (markers.size() == 0) begin
        clear_var(x);
        return;
      end
      pu.var_index = x;
      pu.marker_seq = markers[$].seq;
      unassigns.push_back(pu);
    endfunction

    function void apply_unassigns(longint marker_seq, bit keep);
      pending_unassign_t rest[$];
      foreach (unassigns[i])
        if (unassigns[i].marker_seq == marker_seq) begin
          if (keep)
            clear_var(unassigns[i].var_index);
        end else
          rest.push_back(unassigns[i]);
      unassigns = rest;
    endfunction

    function void retire_assigns(longint marker_seq, bit check);
      pending_assign_t rest[$];
      foreach (assigns[i])
        if (assigns[i].seq < marker_seq) begin
          if (check && assigns[i].expect_conflict && !assigns[i].got_conflict)
            fail($sformatf("ASSIGN %s met the other value but no CONFLICT lane came before the fence",
                           lit_name(assigns[i].literal)));
        end else
          rest.push_back(assigns[i]);
      assigns = rest;
    endfunction

    // a transfer on the implication port

    function void on_beat(bit [127:0] data);
      bit [31:0] lane[4];
      bit any = 0;
      n_beats++;
      for (int i = 0; i < 4; i++) begin
        lane[i] = data[32 * i +: 32];
        if (lane[i][31:29] != K_EMPTY)
          any = 1;
        if (verbose && lane[i] != 0)
          $display("%0d: lane %0d %s", cycle, i, lane_name(lane[i]));
      end
      if (!any)
        fail("imp_valid with four EMPTY lanes");

      // placement and unused bits
      for (int i = 0; i < 4; i++) begin
        bit [2:0] kind = lane[i][31:29];
        case (kind)
          K_EMPTY:
            if (lane[i] != 0) fail($sformatf("EMPTY lane %0d has bits set: %h", i, lane[i]));
          K_IMPLIED, K_DEFERRED:
            if (lane[i][28:21] != 0) fail($sformatf("lane %0d %s has unused bits set: %h", i, lane_name(lane[i]), lane[i]));
          K_CONFLICT:
            if (lane[i][27:21] != 0 || (lane[i][28] && lane[i][20:11] != 0))
              fail($sformatf("lane %0d %s has unused bits set: %h", i, lane_name(lane[i]), lane[i]));
          K_ERROR:
            if (lane[i][28:6] != 0) fail($sformatf("lane %0d %s has unused bits set: %h", i, lane_name(lane[i]), lane[i]));
          default:
            if (lane[i][28:16] != 0) fail($sformatf("lane %0d %s has unused bits set: %h", i, lane_name(lane[i]), lane[i]));
        endcase
        if (kind >= K_FENCE_DONE) begin
          if (i != 0)
            fail($sformatf("%s in lane %0d, markers and errors go alone in lane 0", lane_name(lane[i]), i));
          for (int j = 1; j < 4; j++)
            if (lane[j][31:29] != K_EMPTY)
              fail($sformatf("%s shares its beat with %s", lane_name(lane[0]), lane_name(lane[j])));
        end
      end

      // implications enter the view first, so that every check of the beat sees them
      for (int i = 0; i < 4; i++) begin
        bit [2:0] kind = lane[i][31:29];
        if (kind == K_IMPLIED || kind == K_DEFERRED)
          take_implication(lane[i]);
      end
      for (int i = 0; i < 4; i++) begin
        bit [2:0] kind = lane[i][31:29];
        case (kind)
          K_IMPLIED, K_DEFERRED: check_reason(lane[i]);
          K_CONFLICT: take_conflict(lane[i]);
          K_FENCE_DONE, K_FENCE_FLUSHED, K_FLUSH_DONE: take_marker(lane[i]);
          K_ERROR: begin
            if (lane[i][3:0] != 1)
              fail($sformatf("ERROR lane with code %0d", lane[i][3:0]));
            if (error_seen)
              fail("a second ERROR lane");
            error_seen = 1;
            error_bank = lane[i][5:4];
          end
          default: ;
        endcase
      end
    endfunction

    function void take_implication(bit [31:0] lane);
      bit [10:0] literal = lane[10:0];
      int x = literal[9:0];
      int p = lane[20:11];
      int k;
      if (x >= db.num_vars)
        fail($sformatf("%s names a variable beyond NUM_VARS", lane_name(lane)));
      n_implied++;
      if (lane[31:29] == K_DEFERRED) begin
        n_deferred++;
        deferred.push_back(literal);
        deferred_seq.push_back(0);
      end
      implied_cycle[x] = cycle;
      if (!assigned[x]) begin
        set_true(literal, 0, p);
        return;
      end
      k = pending_assign_index(x);
      if (is_true(literal)) begin
        // the ASSIGN of the same value may still be queued behind the walker
        if (decided[x] && k >= 0)
          return;
        fail($sformatf("%s: the variable already holds that value, so it must be dropped", lane_name(lane)));
      end
      if (decided[x] && k >= 0 && assigns[k].literal == negate(literal)) begin
        // the implication reached the table before the queued ASSIGN
        assigns[k].expect_conflict = 1;
        set_true(literal, 0, p);
        return;
      end
      fail($sformatf("%s: the variable holds the other value, so it must be a CONFLICT", lane_name(lane)));
    endfunction

    function void check_reason(bit [31:0] lane);
      bit [10:0] literal = lane[10:0];
      int p = lane[20:11];
      if (db.clause_len[p] == 0)
        fail($sformatf("%s: no clause at %s", lane_name(lane), ptr_name(p)));
      if (!db.contains(p, literal))
        fail($sformatf("%s: reason %s does not contain the literal", lane_name(lane), db.clause_text(p)));
      for (int k = 0; k < db.clause_len[p]; k++) begin
        bit [10:0] other = db.clause_lit[p][k];
        if (other != literal && !is_false(other))
          fail($sformatf("%s: %s of reason %s is not false", lane_name(lane), lit_name(other), db.clause_text(p)));
      end
    endfunction

    function void take_conflict(bit [31:0] lane);
      bit [10:0] literal = lane[10:0];
      int p = lane[20:11];
      n_conflicts++;
      if (lane[28]) begin
        foreach (assigns[i])
          if (assigns[i].literal == literal && !assigns[i].got_conflict && is_false(literal)) begin
            assigns[i].got_conflict = 1;
            return;
          end
        fail($sformatf("%s: no queued ASSIGN of this literal meets the other value", lane_name(lane)));
      end
      n_reason_conflicts++;
      conflict_seen = 1;
      if (db.clause_len[p] == 0)
        fail($sformatf("%s: no clause at %s", lane_name(lane), ptr_name(p)));
      if (!db.contains(p, literal))
        fail($sformatf("%s: clause %s does not contain the literal", lane_name(lane), db.clause_text(p)));
      for (int k = 0; k < db.clause_len[p]; k++)
        if (!is_false(db.clause_lit[p][k]))
          fail($sformatf("%s: %s of clause %s is not false", lane_name(lane),
                         lit_name(db.clause_lit[p][k]), db.clause_text(p)));
    endfunction

    function void take_marker(bit [31:0] lane);
      bit [2:0] kind = lane[31:29];
      marker_t mk;
      if (error_seen)
        fail($sformatf("%s after the ERROR lane", lane_name(lane)));
      if (markers.size() == 0)
        fail($sformatf("%s with no FENCE or FLUSH outstanding", lane_name(lane)));
      mk = markers.pop_front();
      if (mk.tag != lane[15:0])
        fail($sformatf("%s out of order: expected the marker of %s tag %0d", lane_name(lane),
                       mk.is_flush ? "FLUSH" : "FENCE", mk.tag));
      if (mk.is_flush && kind != K_FLUSH_DONE)
        fail($sformatf("%s answers a FLUSH", lane_name(lane)));
      if (!mk.is_flush && kind == K_FLUSH_DONE)
        fail($sformatf("%s answers a FENCE", lane_name(lane)));
      if (kind == K_FENCE_FLUSHED && !mk.flushable)
        fail($sformatf("%s but no FLUSH was sent after that fence", lane_name(lane)));
      if (kind == K_FENCE_DONE && mk.must_flush)
        fail($sformatf("%s, but the fence was still queued when the FLUSH came", lane_name(lane)));
      tag_kind[int'(lane[15:0])] = kind;
      tag_cycle[int'(lane[15:0])] = cycle;
      last_marker_cycle = cycle;

      if (kind == K_FENCE_DONE) begin
        bad_queued = 0;
        check_fence(mk);
        retire_assigns(mk.seq, 1);
        apply_unassigns(mk.seq, 1);
      end else if (kind == K_FENCE_FLUSHED) begin
        // assigns ahead of a flushed fence may have been dropped, and stay
        // pending until FLUSH_DONE
        apply_unassigns(mk.seq, 0);
      end else begin
        retire_assigns(mk.seq, 0);
        apply_unassigns(mk.seq, 1);
        conflict_seen = 0;
        deferred.delete();
        deferred_seq.delete();
      end
    endfunction

    // closure at a fence

    function bit deferred_open(longint fence_seq);
      foreach (deferred[i])
        if (deferred_seq[i] == 0 || deferred_seq[i] > fence_seq)
          return 1;
      return 0;
    endfunction

    function void check_fence(marker_t mk);
      string why = "";
      if (conflict_seen)
        why = "conflict";
      else if (deferred_open(mk.seq))
        why = "deferred";
      else if (last_work_seq > mk.seq)
        why = "work after the fence";
      else if (unassigns.size() != 0 && unassigns[0].marker_seq < mk.seq)
        why = "unassign pending";
      if (why != "") begin
        closure_skips++;
        return;
      end
      if (deferred.size() != 0) begin
        deferred.delete();
        deferred_seq.delete();
      end
      check_closure($sformatf("FENCE_DONE %0d", mk.tag));
    endfunction

    // the received assignment must equal the closure of its decisions; an
    // implied literal whose reason no longer holds (its level was undone
    // around it) counts as a decision
    function void check_closure(string where);
      bit ca[MAX_VARS];
      bit cv[MAX_VARS];
      bit changed = 1;
      int passes = 0;
      closure_checks++;
      for (int x = 0; x < MAX_VARS; x++) begin
        ca[x] = 0;
        cv[x] = 0;
        if (assigned[x] && (decided[x] || !reason_holds(x))) begin
          ca[x] = 1;
          cv[x] = value[x];
        end
      end
      while (changed) begin
        changed = 0;
        passes++;
        foreach (db.pointers[i]) begin
          int p = db.pointers[i];
          int open = 0;
          bit [10:0] last = 0;
          bit sat = 0;
          for (int k = 0; k < db.clause_len[p]; k++) begin
            bit [10:0] l = db.clause_lit[p][k];
            if (!ca[l[9:0]]) begin
              open++;
              last = l;
            end else if (cv[l[9:0]] != l[10]) begin
              sat = 1;
              break;
            end
          end
          if (sat)
            continue;
          if (open == 0)
            fail($sformatf("%s: clause %s is false in the closure of the decisions, but no CONFLICT came",
                           where, db.clause_text(p)));
          if (open == 1) begin
            ca[last[9:0]] = 1;
            cv[last[9:0]] = !last[10];
            changed = 1;
          end
        end
      end
      for (int x = 0; x < MAX_VARS; x++) begin
        if (ca[x] && !assigned[x])
          fail($sformatf("%s: the closure makes %s true, but no lane said so", where, lit_name({!cv[x], 10'(x)})));
        if (ca[x] && assigned[x] && cv[x] != value[x])
          fail($sformatf("%s: variable %0d differs from the closure", where, x));
        if (!ca[x] && assigned[x])
          fail($sformatf("%s: %s was received but is not in the closure", where, lit_name({!value[x], 10'(x)})));
      end
    endfunction

    function bit reason_holds(int x);
      int p = reason[x];
      bit [10:0] literal = {!value[x], 10'(x)};
      if (db.clause_len[p] == 0)
        return 0;
      for (int k = 0; k < db.clause_len[p]; k++)
        if (db.clause_lit[p][k] != literal && !is_false(db.clause_lit[p][k]))
          return 0;
      return 1;
    endfunction

    // helpers for the controllers

    function int count_assigned();
      int n = 0;
      for (int x = 0; x < MAX_VARS; x++)
        n += assigned[x];
      return n;
    endfunction

    function bit marker_seen(int tag);
      return tag_kind.exists(tag);
    endfunction
  endclass

endpackage
