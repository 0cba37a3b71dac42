package bcp_perf_pkg;

  int perf_fd = 0;
  bit perf_on = 0;
  bit perf_checked = 0;

  // report on standard output under +perf; the bench writes no file of its own
  function automatic int perf_file();
    if (!perf_checked) begin
      perf_checked = 1;
      if ($test$plusargs("perf")) begin
        perf_fd = 32'h8000_0001;
        perf_on = 1;
      end
    end
    return perf_fd;
  endfunction

  function automatic real ratio(longint part, longint whole);
    return whole == 0 ? 0.0 : real'(part) / real'(whole);
  endfunction

  // milestones of a visit, in cycles after its entry read
  localparam int MILESTONES = 8;
  localparam int M_FETCH = 0;
  localparam int M_ROW = 1;
  localparam int M_FIRST_TEST = 2;
  localparam int M_INSERT = 3;
  localparam int M_OUTCOME = 4;
  localparam int M_COMMAND = 5;
  localparam int M_EVENT = 6;
  localparam int M_RETIRE = 7;

  // kinds of visit
  localparam int KINDS = 4;
  localparam int K_SKIP = 0;
  localparam int K_RELINK = 1;
  localparam int K_KEPT = 2;
  localparam int K_HANDBACK = 3;

endpackage

module bcp_perf_walker
  import bcp_pkg::*;
  import bcp_perf_pkg::*;
#(
  parameter int INDEX = 0
) (
  input logic                      clk,
  input logic                      rst_n,
  input logic                      stop,
  input logic                      literal_push,
  input logic [2:0]                queue_count,
  input logic [$clog2(HANDBACK_DEPTH):0] handback_count,
  input logic                      same_literal,
  input logic [1:0]                chase,
  input logic [8:0]                read_pointer,
  input logic                      walk_request,
  input logic                      walk_grant,
  input logic                      new_visit,
  input logic                      new_from_handback,
  input logic [TAG_BITS-1:0]       ring_first,
  input logic [TAG_BITS-1:0]       ring_last,
  input logic [TAG_BITS:0]         ring_count,
  input logic                      ring_retire,
  input logic                      test_valid,
  input logic [TAG_BITS-1:0]       test_tag,
  input logic [1:0]                test_kind,
  input logic                      test_true,
  input logic                      clause_valid,
  input logic                      clause_ready,
  input clause_request_t           clause_request,
  input logic                      row_valid,
  input logic [TAG_BITS-1:0]       row_tag,
  input logic                      insert_valid,
  input logic                      insert_ready,
  input insert_request_t           insert,
  input logic [3:0]                response_valid,
  input logic [3:0][TAG_BITS-1:0]  response_tag,
  input logic                      command_send,
  input logic [TAG_BITS-1:0]       command_slot,
  input logic                      relink_count,
  input logic                      event_valid
);

  localparam logic [1:0] CHASE_IDLE = 2'd0;
  localparam logic [1:0] CHASE_HEAD = 2'd1;

  localparam logic [1:0] TEST_BLOCKER = 2'd0;

  // cycle counts
  longint cycle = 0;
  longint active = 0;
  longint in_flight_sum = 0;
  longint ring_full = 0;
  longint chase_slots_full = 0;
  longint chase_port_lost = 0;
  longint head_port_lost = 0;
  longint head_same_literal = 0;
  longint head_handback = 0;
  longint head_reads = 0;
  longint entry_reads = 0;
  longint reads_with_free_port = 0;

  // dispatch to the first entry read
  longint push_cycle [$];
  longint head_cycle = -1;
  longint lists = 0;
  longint lists_empty = 0;
  longint push_to_head_sum = 0;
  longint head_to_entry_sum = 0;

  // visits
  longint slot_read [VISITS];
  longint slot_mark [VISITS][MILESTONES];
  int     slot_kind [VISITS];
  longint mark_sum [KINDS][MILESTONES];
  longint mark_count [KINDS][MILESTONES];
  longint kind_count [KINDS];
  longint first_test_pending [VISITS];
  logic [TAG_BITS-1:0] event_tag;

  int fd = 0;

  initial begin
    fd = perf_file();
  end

  always @(posedge clk) begin
    if (perf_on && rst_n === 1'b1) begin
      cycle++;

      if (ring_count != 0 || chase != CHASE_IDLE || queue_count != 0 || handback_count != 0) begin
        active++;
        in_flight_sum += ring_count;
        if (ring_count == VISITS)
          ring_full++;
      end

      // why the chase did not read this cycle
      if (chase != CHASE_IDLE && !stop && read_pointer != 0 && !walk_grant) begin
        if (walk_request)
          chase_port_lost++;
        else
          chase_slots_full++;
      end
      if (chase == CHASE_IDLE && !stop) begin
        if (handback_count != 0)
          head_handback++;
        else if (queue_count != 0 && same_literal)
          head_same_literal++;
        else if (queue_count != 0 && !walk_grant)
          head_port_lost++;
      end

      // dispatch latency
      if (stop)
        push_cycle.delete();
      else if (literal_push)
        push_cycle.push_back(cycle);
      if (walk_grant && chase == CHASE_IDLE) begin
        head_reads++;
        if (push_cycle.size() != 0)
          push_to_head_sum += cycle - push_cycle.pop_front();
        head_cycle = cycle;
        lists++;
      end else if (walk_grant) begin
        entry_reads++;
        if (head_cycle >= 0) begin
          head_to_entry_sum += cycle - head_cycle;
          head_cycle = -1;
        end
      end
      if (chase == CHASE_HEAD && read_pointer == 0 && head_cycle >= 0) begin
        lists_empty++;
        head_cycle = -1;
      end

      // visits: the entry read is the cycle before the visit is allocated
      if (new_visit) begin
        slot_read[ring_last] = cycle - 1;
        slot_kind[ring_last] = new_from_handback ? K_HANDBACK : K_KEPT;
        first_test_pending[ring_last] = 1;
        for (int m = 0; m < MILESTONES; m++)
          slot_mark[ring_last][m] = -1;
      end
      if (test_valid && test_kind == TEST_BLOCKER && test_true && slot_kind[test_tag] != K_HANDBACK)
        slot_kind[test_tag] = K_SKIP;
      if (test_valid && test_kind != TEST_BLOCKER && first_test_pending[test_tag] != 0) begin
        slot_mark[test_tag][M_FIRST_TEST] = cycle;
        first_test_pending[test_tag] = 0;
      end
      if (clause_valid && clause_ready && clause_request.kind == CLAUSE_FETCH)
        slot_mark[clause_request.tag][M_FETCH] = cycle;
      if (row_valid)
        slot_mark[row_tag][M_ROW] = cycle;
      if (insert_valid && insert_ready)
        slot_mark[insert.tag][M_INSERT] = cycle;
      for (int bank = 0; bank < 4; bank++)
        if (response_valid[bank])
          slot_mark[response_tag[bank]][M_OUTCOME] = cycle;
      if (command_send) begin
        slot_mark[command_slot][M_COMMAND] = cycle;
        if (relink_count && slot_kind[command_slot] != K_HANDBACK)
          slot_kind[command_slot] = K_RELINK;
      end
      if (event_valid && slot_mark[event_tag][M_EVENT] < 0)
        slot_mark[event_tag][M_EVENT] = cycle;
      event_tag = test_tag;
      if (ring_retire) begin
        int kind;
        kind = slot_kind[ring_first];
        slot_mark[ring_first][M_RETIRE] = cycle;
        kind_count[kind]++;
        for (int m = 0; m < MILESTONES; m++)
          if (slot_mark[ring_first][m] >= 0) begin
            mark_sum[kind][m] += slot_mark[ring_first][m] - slot_read[ring_first];
            mark_count[kind][m]++;
          end
      end
    end
  end

  final begin
    if (perf_on) begin
      string names [MILESTONES];
      string kinds [KINDS];
      names = '{"fetch taken", "row back", "first candidate", "insert taken", "outcome", "swap or unlock",
                "event", "retire"};
      kinds = '{"skip", "relink", "kept", "hand-back"};
      $fdisplay(fd, "walker %0d: %0d active cycles, %.2f visits in flight, ring full %.3f of active cycles",
                INDEX, active, ratio(in_flight_sum, active), ratio(ring_full, active));
      $fdisplay(fd, "walker %0d: %0d head reads, %0d entry reads, %0d empty lists", INDEX, head_reads, entry_reads,
                lists_empty);
      $fdisplay(fd, "walker %0d: chase held, slots full %0d, port lost %0d; head read held, port lost %0d, same literal %0d, hand-back %0d",
                INDEX, chase_slots_full, chase_port_lost, head_port_lost, head_same_literal, head_handback);
      $fdisplay(fd, "walker %0d: push to head read %.2f, head read to first entry read %.2f", INDEX,
                ratio(push_to_head_sum, head_reads), ratio(head_to_entry_sum, head_reads - lists_empty));
      for (int kind = 0; kind < KINDS; kind++) begin
        string line;
        line = $sformatf("walker %0d: %0d %s visits, after the entry read:", INDEX, kind_count[kind], kinds[kind]);
        for (int m = 0; m < MILESTONES; m++)
          if (mark_count[kind][m] != 0)
            line = {line, $sformatf(" %s %.2f", names[m], ratio(mark_sum[kind][m], mark_count[kind][m]))};
        $fdisplay(fd, "%s", line);
      end
    end
  end

endmodule

module bcp_perf_bank
  import bcp_pkg::*;
  import bcp_perf_pkg::*;
(
  input logic       clk,
  input logic       rst_n,
  input logic       load_valid,
  input logic [2:0] state,
  input logic       burst_keep,
  input logic       walk_request,
  input logic       walk_grant,
  input logic       insert_request,
  input logic       local_request,
  input logic       start_walk,
  input logic       start_insert,
  input logic       start_local,
  input logic       handback_now,
  input logic       walk_head
);

  localparam logic [2:0] PORT_IDLE = 3'd0;

  longint cycle = 0;
  longint port_walk = 0;
  longint port_head = 0;
  longint port_insert = 0;
  longint port_local = 0;
  longint port_idle = 0;
  longint walk_held_insert_burst = 0;
  longint walk_held_local_burst = 0;
  longint walk_held_lost_insert = 0;
  longint walk_held_lost_local = 0;
  longint insert_held = 0;
  longint local_held = 0;
  longint inserts = 0;
  longint locals = 0;
  longint handbacks = 0;
  string  path;
  int     index;
  int     fd = 0;

  // the bank's number is taken from the instance path, since the bank has no parameter for it
  initial begin
    fd = perf_file();
    path = $sformatf("%m");
    index = -1;
    for (int k = 0; k + 1 < path.len(); k++)
      if (path[k] == "[" && index < 0)
        index = path[k + 1] - "0";
  end

  always @(posedge clk) begin
    if (perf_on && rst_n === 1'b1 && !load_valid) begin
      cycle++;
      if (state != PORT_IDLE) begin
        if (burst_keep)
          port_local++;
        else
          port_insert++;
      end else if (start_walk) begin
        port_walk++;
        if (walk_head)
          port_head++;
      end else if (start_insert) begin
        port_insert++;
      end else if (start_local) begin
        port_local++;
      end else begin
        port_idle++;
      end
      inserts += start_insert;
      locals += start_local;
      handbacks += handback_now;

      if (walk_request && !walk_grant) begin
        if (state != PORT_IDLE && burst_keep)
          walk_held_local_burst++;
        else if (state != PORT_IDLE)
          walk_held_insert_burst++;
        else if (start_insert)
          walk_held_lost_insert++;
        else if (start_local)
          walk_held_lost_local++;
      end
      if (insert_request && !start_insert)
        insert_held++;
      if (local_request && !start_local)
        local_held++;
    end
  end

  final begin
    if (perf_on) begin
      $fdisplay(fd, "bank %0d: port cycles, walk reads %0d (head %0d), insert bursts %0d, local bursts %0d, free %0d",
                index, port_walk, port_head, port_insert, port_local, port_idle);
      $fdisplay(fd, "bank %0d: %0d inserts, %0d unlinks and keep links, %0d hand-backs", index, inserts, locals, handbacks);
      $fdisplay(fd, "bank %0d: walk read held, insert burst %0d, unlink burst %0d, lost to an insert %0d, lost to an unlink %0d",
                index, walk_held_insert_burst, walk_held_local_burst, walk_held_lost_insert, walk_held_lost_local);
      $fdisplay(fd, "bank %0d: insert held %0d cycles, unlink or keep link held %0d cycles", index, insert_held, local_held);
    end
  end

endmodule

module bcp_perf_engine
  import bcp_pkg::*;
  import bcp_perf_pkg::*;
(
  input logic             clk,
  input logic             rst_n,
  input logic             dec_valid,
  input logic             dec_ready,
  input logic             imp_valid,
  input logic             imp_ready,
  input logic [127:0]     imp_data,
  input logic             quiescent,
  input logic             flush_active,
  input logic             input_valid,
  input logic [4:0]       command_count,
  input logic [3:0]       head_opcode,
  input logic [31:0]      head_command,
  input logic             head_step,
  input logic             pick_valid,
  input logic [2:0]       pick_step,
  input logic             stage_free,
  input logic             stage_valid,
  input logic [2:0]       stage_step,
  input logic             stage_fire,
  input logic             settled,
  input logic [5:0]       implied_used,
  input logic             implied_pop,
  input logic [3:0]       literal_push,
  input logic [8:0]       literal_head,
  input logic [3:0]       walker_idle,
  input logic [3:0]       watch_idle,
  input logic [3:0]       clause_idle,
  input logic             imp_empty,
  input logic [4:0]       lane_valid,
  input logic [3:0]       event_valid,
  input walker_event_t [3:0] walker_event,
  input logic [3:0]       imply_written
);

  localparam logic [2:0] STEP_ASSIGN = 3'd0;
  localparam logic [2:0] STEP_CLEAR = 3'd1;

  // cycle classes, first match wins
  localparam int CLASSES = 8;
  localparam int C_FLUSH = 0;
  localparam int C_WALK = 1;
  localparam int C_UNASSIGN = 2;
  localparam int C_QUIESCENCE = 3;
  localparam int C_DISPATCH = 4;
  localparam int C_LANE_OUT = 5;
  localparam int C_COMMAND_IN = 6;
  localparam int C_CONTROLLER = 7;

  longint cycle = 0;
  longint first_cycle = -1;
  longint class_count [CLASSES];
  longint class_at_marker [CLASSES];
  longint decision_class [CLASSES];
  longint cycles_at_marker = 0;
  longint decisions = 0;
  longint decisions_at_marker = 0;
  longint flushes = 0;
  longint unassigns = 0;
  longint implied_waiting = 0;
  longint implied_blocked = 0;
  longint implied_depth_sum = 0;
  longint decision_start = -1;
  longint imply_cycle [2048];
  longint event_to_push_sum = 0;
  longint event_to_push_count = 0;
  int     trace_cycles = 0;
  bit     flush_seen = 0;
  int     fd = 0;

  initial begin
    fd = perf_file();
    if (!$value$plusargs("perf_cycles=%d", trace_cycles))
      trace_cycles = 0;
    for (int k = 0; k < 2048; k++)
      imply_cycle[k] = -1;
  end

  function automatic bit [10:0] pushed_literal(logic [8:0] head, int bank);
    return {head[0], head[8:1], 2'(bank)};
  endfunction

  always @(posedge clk) begin
    if (perf_on && rst_n === 1'b1) begin
      int kind;
      bit busy;
      bit decision;
      cycle++;
      if (first_cycle < 0 && dec_valid && dec_ready)
        first_cycle = cycle;

      if (first_cycle >= 0) begin
        busy = !(&walker_idle) || !(&watch_idle) || !(&clause_idle) || implied_used != 0;
        if (flush_active)
          kind = C_FLUSH;
        else if (busy)
          kind = C_WALK;
        else if ((stage_valid && stage_step == STEP_CLEAR) || (command_count != 0 && head_opcode == 4'(OP_UNASSIGN)))
          kind = C_UNASSIGN;
        else if (command_count != 0 && !settled)
          kind = C_QUIESCENCE;
        else if (stage_valid || command_count != 0)
          kind = C_DISPATCH;
        else if (lane_valid != 0 || !imp_empty)
          kind = C_LANE_OUT;
        else if (input_valid || dec_valid)
          kind = C_COMMAND_IN;
        else
          kind = C_CONTROLLER;
        class_count[kind]++;
        decision_class[kind]++;
        if (cycle - first_cycle < trace_cycles)
          $fdisplay(fd, "cycle %0d: class %0d dec %b%b in %b queue %0d head %0d settled %b quiescent %b stage %b%0d fire %b implied %0d push %b idle %b%b%b empty %b lanes %b imp %b%b",
                    cycle - first_cycle, kind, dec_valid, dec_ready, input_valid, command_count, head_opcode, settled,
                    quiescent, stage_valid, stage_step, stage_fire, implied_used, literal_push, walker_idle, watch_idle,
                    clause_idle, imp_empty, lane_valid, imp_valid, imp_ready);

        decision = pick_valid && stage_free && pick_step == STEP_ASSIGN && !head_step && head_command[27];
        if (decision) begin
          if (decision_start >= 0) begin
            $fdisplay(fd, "decision %0d at %0d: %0d cycles, flush %0d walk %0d unassign %0d quiescence %0d dispatch %0d lane %0d command %0d controller %0d",
                      decisions, decision_start - first_cycle, cycle - decision_start, decision_class[C_FLUSH],
                      decision_class[C_WALK], decision_class[C_UNASSIGN], decision_class[C_QUIESCENCE],
                      decision_class[C_DISPATCH], decision_class[C_LANE_OUT], decision_class[C_COMMAND_IN],
                      decision_class[C_CONTROLLER]);
          end
          for (int c = 0; c < CLASSES; c++)
            decision_class[c] = 0;
          decision_start = cycle;
          decisions++;
        end
        if (pick_valid && stage_free && pick_step == STEP_CLEAR)
          unassigns++;

        // the window ends where the controller takes the last marker
        if (imp_valid && imp_ready && imp_data[31:29] inside {KIND_FENCE_DONE, KIND_FLUSH_DONE}) begin
          cycles_at_marker = cycle - first_cycle;
          decisions_at_marker = decisions;
          for (int c = 0; c < CLASSES; c++)
            class_at_marker[c] = class_count[c];
          if (imp_data[31:29] == KIND_FLUSH_DONE)
            flushes++;
        end

        // trail dispatch of implied literals
        if (implied_used != 0) begin
          implied_waiting++;
          implied_depth_sum += implied_used;
          if (!implied_pop && !flush_active)
            implied_blocked++;
        end

        // implication to the push of its negation; a flush drops the queued ones
        if (flush_active && !flush_seen)
          for (int k = 0; k < 2048; k++)
            imply_cycle[k] = -1;
        flush_seen = flush_active;
        for (int walker = 0; walker < 4; walker++)
          if (event_valid[walker] && walker_event[walker].kind == EVENT_IMPLY && imply_written[walker] && !flush_active)
            imply_cycle[walker_event[walker].literal] = cycle;
        for (int bank = 0; bank < 4; bank++)
          if (literal_push[bank]) begin
            bit [10:0] implied;
            implied = pushed_literal(literal_head, bank) ^ 11'h400;
            if (imply_cycle[implied] >= 0) begin
              event_to_push_sum += cycle - imply_cycle[implied];
              event_to_push_count++;
              imply_cycle[implied] = -1;
            end
          end
      end
    end
  end

  final begin
    if (perf_on) begin
      string names [CLASSES];
      names = '{"flush drain", "walking", "unassign", "quiescence wait", "dispatch", "lane out", "command in",
                "controller"};
      $fdisplay(fd, "engine: %0d cycles to the last marker, %0d decisions, %0d flushes, %0d unassign passes",
                cycles_at_marker, decisions_at_marker, flushes, unassigns);
      for (int c = 0; c < CLASSES; c++)
        $fdisplay(fd, "engine: %s, %0d cycles, %.2f a decision", names[c], class_at_marker[c],
                  ratio(class_at_marker[c], decisions_at_marker));
      $fdisplay(fd, "engine: implied queue not empty %0d cycles, mean depth %.2f, blocked by a full walker queue %0d",
                implied_waiting, ratio(implied_depth_sum, implied_waiting), implied_blocked);
      $fdisplay(fd, "engine: implication event to the push of its negation %.2f cycles (%0d)",
                ratio(event_to_push_sum, event_to_push_count), event_to_push_count);
      $fflush(fd);
    end
  end

endmodule

// The probes are bound only where BCP_PERF_PROBE is defined, as in make bench, because the engine's units
// and signals do not exist by name in a flattened netlist.
`ifdef BCP_PERF_PROBE

bind bcp_walker bcp_perf_walker #(.INDEX(INDEX)) u_perf (
  .clk, .rst_n, .stop, .literal_push, .queue_count, .handback_count, .same_literal, .chase (chase),
  .read_pointer, .walk_request, .walk_grant, .new_visit, .new_from_handback, .ring_first, .ring_last, .ring_count,
  .ring_retire, .test_valid, .test_tag, .test_kind (test_kind), .test_true, .clause_valid, .clause_ready, .clause_request,
  .row_valid, .row_tag, .insert_valid, .insert_ready, .insert, .response_valid, .response_tag, .command_send,
  .command_slot, .relink_count, .event_valid
);

bind bcp_watch_bank bcp_perf_bank u_perf (
  .clk, .rst_n, .load_valid, .state (state), .burst_keep, .walk_request, .walk_grant, .insert_request, .local_request,
  .start_walk, .start_insert, .start_local, .handback_now, .walk_head
);

bind bcp_engine bcp_perf_engine u_perf (
  .clk           (clk),
  .rst_n         (core_rst_n),
  .dec_valid     (dec_valid),
  .dec_ready     (dec_ready),
  .imp_valid     (imp_valid),
  .imp_ready     (imp_ready),
  .imp_data      (imp_data),
  .quiescent     (quiescent),
  .flush_active  (u_trail.flush_active),
  .input_valid   (u_trail.input_valid),
  .command_count (u_trail.command_count_now),
  .head_opcode   (u_trail.head_opcode),
  .head_command  (u_trail.head_command),
  .head_step     (u_trail.head_step),
  .pick_valid    (u_trail.pick_valid),
  .pick_step     (u_trail.pick_step),
  .stage_free    (u_trail.stage_free),
  .stage_valid   (u_trail.stage_valid),
  .stage_step    (u_trail.stage_step),
  .stage_fire    (u_trail.stage_fire),
  .settled       (u_trail.settled),
  .implied_used  (u_trail.implied_used),
  .implied_pop   (u_trail.implied_pop),
  .literal_push  (u_trail.literal_push),
  .literal_head  (u_trail.literal_head),
  .walker_idle   (walker_idle),
  .watch_idle    (watch_idle),
  .clause_idle   (clause_idle),
  .imp_empty     (imp_empty),
  .lane_valid    (lane_valid),
  .event_valid   (event_valid),
  .walker_event  (walker_event),
  .imply_written (imply_written)
);

`endif
