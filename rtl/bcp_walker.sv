module bcp_walker
  import bcp_pkg::*;
#(
  parameter int INDEX = 0,
  parameter int NUM_VARS = 640
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            stop,

  // literals to walk, from the trail
  input  logic            literal_push,
  input  logic [8:0]      literal_head,
  input  logic [7:0]      literal_row,
  input  logic [2:0]      literal_field,
  output logic            literal_full,

  // walk reads on the own watch bank
  output logic            walk_request,
  output logic [7:0]      walk_row,
  output logic            walk_head,
  output logic [8:0]      walk_index,
  input  logic            walk_grant,
  input  logic [63:0]     read_data,

  // assignment table read port
  output logic [63:0]     table_address,
  input  logic            table_assigned,
  input  logic            table_value,

  // clause fetch, swap and unlock
  output logic            clause_valid,
  output clause_request_t clause_request,
  input  logic            clause_ready,
  input  logic            row_valid,
  input  logic [TAG_BITS-1:0] row_tag,
  input  logic [ROW_BITS-1:0] row_data,

  // inserts and their outcomes, one outcome bus per target bank
  output logic            insert_valid,
  output insert_request_t insert,
  input  logic            insert_ready,
  input  logic [3:0]      response_valid,
  input  logic [3:0][TAG_BITS-1:0] response_tag,
  input  logic [3:0][1:0] response_outcome,

  // hand-backs from the own bank
  input  logic            handback_valid,
  input  handback_t       handback,

  // unlinks and keep links on the own bank, in retire order
  output logic            local_valid,
  output local_op_t       local_op,
  input  logic            local_done,

  // implications, conflicts and errors, one cycle after their test
  output logic            event_valid,
  output walker_event_t   walker_event,
  input  logic            lane_ok,

  output logic            idle,
  output logic            visit_count,
  output logic            skip_count,
  output logic            relink_count
);

  // the table reads only the groups that exist, so only those address bits are registered
  localparam int ADDRESS_BITS = 32 + (NUM_VARS + 31) / 32;

  logic [ADDRESS_BITS-1:0] address_q;

  assign table_address = 64'(address_q);

  localparam int LITERAL_DEPTH = 4;
  localparam int HANDBACK_BITS = $clog2(HANDBACK_DEPTH);

  typedef enum logic [3:0] {
    SLOT_FREE,
    SLOT_CHECK,
    SLOT_FETCH,
    SLOT_WAIT_ROW,
    SLOT_TEST,
    SLOT_INSERT,
    SLOT_WAIT_INSERT,
    SLOT_SWAP,
    SLOT_UNLOCK,
    SLOT_KEPT,
    SLOT_MOVED
  } slot_state_t;

  typedef enum logic [1:0] {
    TEST_BLOCKER,
    TEST_CANDIDATE,
    TEST_OTHER,
    TEST_ERROR
  } test_kind_t;

  typedef enum logic [1:0] {
    CHASE_IDLE,
    CHASE_HEAD,
    CHASE_ENTRY,
    CHASE_WAIT
  } chase_state_t;

  function automatic logic [10:0] other_watch(input logic [21:0] watches, input logic watch);
    other_watch = watch ? watches[10:0] : watches[21:11];
  endfunction

  // A visit keeps its row without the watch of the list, which is never tested: the length, candidates 2
  // to 10, and the other watch in the low bits.
  localparam int KEPT_BITS = ROW_BITS - 11;

  function automatic logic [KEPT_BITS-1:0] kept_row(input logic [ROW_BITS-1:0] row, input logic watch);
    kept_row = {row[124:22], other_watch(row[21:0], watch)};
  endfunction

  function automatic logic [10:0] slot_literal(input logic [KEPT_BITS-1:0] row, input logic [3:0] slot);
    slot_literal = '0;
    for (int index = 2; index < 11; index++) begin
      if (slot == 4'(index)) begin
        slot_literal = row[11*(index-1) +: 11];
      end
    end
  endfunction

  function automatic logic [10:0] list_literal(input logic [8:0] head);
    list_literal = {head[0], head[8:1], 2'(INDEX)};
  endfunction

  // literal queue
  logic [8:0] queue_head [LITERAL_DEPTH];
  logic [7:0] queue_row [LITERAL_DEPTH];
  logic [2:0] queue_field [LITERAL_DEPTH];
  logic [1:0] queue_read;
  logic [1:0] queue_write;
  logic [2:0] queue_count;
  logic       queue_pop;

  assign literal_full = queue_count == 3'(LITERAL_DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n || stop) begin
      queue_read <= '0;
      queue_write <= '0;
      queue_count <= '0;
    end else begin
      if (literal_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + 3'(literal_push) - 3'(queue_pop);
    end
  end

  for (genvar entry = 0; entry < LITERAL_DEPTH; entry++) begin : g_queue
    logic queue_enable;
    logic queue_clock;

    assign queue_enable = literal_push && queue_write == 2'(entry);

    bcp_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_enable),
      .test_enable (scan_en),
      .gclk        (queue_clock)
    );

    logic [8:0] head;
    logic [7:0] row;
    logic [2:0] field;

    always_ff @(posedge queue_clock) begin
      head <= literal_head;
      row <= literal_row;
      field <= literal_field;
    end

    assign queue_head[entry] = head;
    assign queue_row[entry] = row;
    assign queue_field[entry] = field;
  end

  // hand-back queue
  logic                     handback_take;
  logic                     flush_keep;
  logic [HANDBACK_BITS:0]   handback_count;
  logic                     handback_ready;
  handback_t                handback_first;

  bcp_handback_queue u_handback_queue (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .push        (handback_valid),
    .push_entry  (handback),
    .pop         (handback_take || flush_keep),
    .first_valid (handback_ready),
    .first       (handback_first),
    .count       (handback_count)
  );

  // visits in flight, retired in the order they entered
  slot_state_t         slot_state [VISITS];
  logic                slot_busy [VISITS];
  logic                slot_handback [VISITS];
  logic                slot_first [VISITS];
  logic [8:0]          slot_head [VISITS];
  logic [8:0]          slot_location [VISITS];
  logic [8:0]          slot_next [VISITS];
  logic [10:0]         slot_blocker [VISITS];
  logic [9:0]          slot_clause [VISITS];
  logic [KEPT_BITS-1:0] slot_row [VISITS];
  logic                slot_watch [VISITS];
  logic [3:0]          slot_candidate [VISITS];
  logic [10:0]         slot_candidate_literal [VISITS];
  logic                slot_within [VISITS];
  logic                slot_no_space [VISITS];
  logic [1:0]          slot_no_space_bank [VISITS];

  logic [TAG_BITS-1:0] ring_first;
  logic [TAG_BITS-1:0] ring_last;
  logic [TAG_BITS:0]   ring_count;
  logic                ring_retire;

  function automatic logic [TAG_BITS-1:0] ring_slot(input logic [TAG_BITS-1:0] first, input int step);
    ring_slot = TAG_BITS'((int'(first) + step) % VISITS);
  endfunction

  // chase
  chase_state_t chase;
  logic [8:0]   chase_pointer;
  logic [8:0]   chase_slot;
  logic         chase_first;
  logic [8:0]   list_head;
  logic [2:0]   list_field;

  logic         new_visit;
  logic         new_from_handback;
  logic [29:0]  new_entry;
  logic         same_literal;
  logic [8:0]   read_pointer;

  always_comb begin
    same_literal = local_valid && local_op.head == queue_head[queue_read];
    for (int slot = 0; slot < VISITS; slot++) begin
      if (slot_state[slot] != SLOT_FREE && slot_head[slot] == queue_head[queue_read]) begin
        same_literal = 1'b1;
      end
    end
  end

  always_comb begin
    walk_request = 1'b0;
    walk_row = '0;
    walk_head = 1'b0;
    walk_index = queue_head[queue_read];
    new_visit = 1'b0;
    new_from_handback = 1'b0;
    handback_take = 1'b0;
    queue_pop = 1'b0;
    new_entry = read_data[29:0];
    read_pointer = '0;
    if (chase_slot[0]) begin
      new_entry = read_data[61:32];
    end
    case (chase)
      CHASE_IDLE: begin
        if (!stop && handback_count != '0) begin
          if (ring_count != (TAG_BITS+1)'(VISITS) && handback_ready) begin
            new_visit = 1'b1;
            new_from_handback = 1'b1;
            handback_take = 1'b1;
          end
        end else if (!stop && queue_count != 3'd0 && !same_literal) begin
          walk_request = 1'b1;
          walk_row = queue_row[queue_read];
          walk_head = 1'b1;
          queue_pop = walk_grant;
        end
      end
      CHASE_HEAD: begin
        read_pointer = '0;
        for (int index = 0; index < 7; index++) begin
          if (list_field == 3'(index)) begin
            read_pointer = read_data[9*index +: 9];
          end
        end
        walk_request = !stop && read_pointer != '0 && ring_count != (TAG_BITS+1)'(VISITS);
        walk_row = read_pointer[8:1];
      end
      CHASE_ENTRY: begin
        new_visit = !stop;
        read_pointer = new_entry[29:21];
        walk_request = !stop && read_pointer != '0 && ring_count < (TAG_BITS+1)'(VISITS - 1);
        walk_row = read_pointer[8:1];
      end
      default: begin
        read_pointer = chase_pointer;
        walk_request = !stop && ring_count != (TAG_BITS+1)'(VISITS);
        walk_row = chase_pointer[8:1];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chase <= CHASE_IDLE;
    end else begin
      case (chase)
        CHASE_IDLE: begin
          if (walk_grant) chase <= CHASE_HEAD;
        end
        CHASE_HEAD, CHASE_ENTRY: begin
          if (walk_grant) chase <= CHASE_ENTRY;
          else if (stop || read_pointer == '0) chase <= CHASE_IDLE;
          else chase <= CHASE_WAIT;
        end
        default: begin
          if (stop) chase <= CHASE_IDLE;
          else if (walk_grant) chase <= CHASE_ENTRY;
        end
      endcase
    end
  end

  // The grant follows the walk request, which hangs on the SRAM output while a list is read, so the
  // enables use the request of an idle chase in its place.
  logic list_enable;
  logic list_clock;
  logic chase_enable;
  logic chase_clock;

  assign list_enable = chase == CHASE_IDLE && !stop && handback_count == '0 && queue_count != 3'd0 && !same_literal;
  assign chase_enable = chase != CHASE_IDLE || list_enable;

  bcp_clock_gate u_list_gate (
    .clk         (clk),
    .enable      (list_enable),
    .test_enable (scan_en),
    .gclk        (list_clock)
  );

  bcp_clock_gate u_chase_gate (
    .clk         (clk),
    .enable      (chase_enable),
    .test_enable (scan_en),
    .gclk        (chase_clock)
  );

  always_ff @(posedge list_clock) begin
    if (chase == CHASE_IDLE && walk_grant) begin
      list_head <= queue_head[queue_read];
      list_field <= queue_field[queue_read];
    end
  end

  always_ff @(posedge chase_clock) begin
    if (chase != CHASE_IDLE) begin
      chase_pointer <= read_pointer;
    end
    if (walk_grant) begin
      chase_slot <= read_pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (chase == CHASE_HEAD) begin
      chase_first <= 1'b1;
    end else if (chase == CHASE_ENTRY) begin
      chase_first <= 1'b0;
    end
  end

  // test pipeline: one literal a cycle, address predecoded in the cycle before the table read
  logic                test_valid;
  logic [TAG_BITS-1:0] test_tag;
  test_kind_t          test_kind;
  logic [3:0]          test_candidate;
  logic [10:0]         test_literal;
  logic                test_true;
  logic                test_false;

  assign test_true = table_assigned && (table_value != test_literal[10]);
  assign test_false = table_assigned && (table_value == test_literal[10]);

  logic                next_test_valid;
  logic [TAG_BITS-1:0] next_test_tag;
  test_kind_t          next_test_kind;
  logic [3:0]          next_test_candidate;
  logic [10:0]         next_test_literal;
  logic                continue_test;
  logic                row_tested;
  logic                new_tested;
  logic                waiting_tested;
  logic [TAG_BITS-1:0] waiting_tag;

  // next candidate of the slot now in the table read, or its final test
  logic [3:0]  follow_candidate;
  logic [3:0]  follow_length;
  test_kind_t  follow_kind;
  logic [10:0] follow_literal;

  always_comb begin
    follow_candidate = test_candidate + 4'd1;
    follow_length = slot_row[test_tag][KEPT_BITS-1 -: 4];
    follow_kind = TEST_CANDIDATE;
    follow_literal = slot_literal(slot_row[test_tag], follow_candidate);
    if (follow_candidate >= follow_length) begin
      follow_kind = slot_no_space[test_tag] ? TEST_ERROR : TEST_OTHER;
      follow_literal = slot_row[test_tag][10:0];
    end
  end

  // first candidate of a row arriving now
  logic        arrive_watch;
  test_kind_t  arrive_kind;
  logic [10:0] arrive_literal;

  always_comb begin
    arrive_watch = row_data[21:11] == list_literal(slot_head[row_tag]);
    arrive_kind = TEST_CANDIDATE;
    arrive_literal = row_data[32:22];
    if (row_data[124:121] <= 4'd2) begin
      arrive_kind = TEST_OTHER;
      arrive_literal = other_watch(row_data[21:0], arrive_watch);
    end
  end

  // oldest slot waiting for the table, chosen a cycle ahead; a slot that was tested since is passed over
  logic                waiting_found;
  logic [TAG_BITS-1:0] waiting_search;
  test_kind_t          waiting_search_kind;
  logic [10:0]         waiting_search_literal;
  logic                waiting_valid;
  test_kind_t          waiting_kind;
  logic [10:0]         waiting_literal;
  logic                waiting_ready;

  always_comb begin
    logic final_test;
    waiting_found = 1'b0;
    waiting_search = '0;
    for (int step = VISITS - 1; step >= 0; step--) begin
      logic [TAG_BITS-1:0] slot;
      slot = ring_slot(ring_first, step);
      if ((TAG_BITS+1)'(step) < ring_count && (slot_state[slot] == SLOT_CHECK || slot_state[slot] == SLOT_TEST)
          && !slot_busy[slot] && !(test_valid && test_tag == slot) && !(waiting_ready && waiting_tag == slot)) begin
        waiting_found = 1'b1;
        waiting_search = slot;
      end
    end
    final_test = slot_candidate[waiting_search] >= slot_row[waiting_search][KEPT_BITS-1 -: 4];
    if (slot_state[waiting_search] == SLOT_CHECK) begin
      waiting_search_kind = TEST_BLOCKER;
      waiting_search_literal = slot_blocker[waiting_search];
    end else if (!final_test) begin
      waiting_search_kind = TEST_CANDIDATE;
      waiting_search_literal = slot_literal(slot_row[waiting_search], slot_candidate[waiting_search]);
    end else begin
      waiting_search_kind = slot_no_space[waiting_search] ? TEST_ERROR : TEST_OTHER;
      waiting_search_literal = slot_row[waiting_search][10:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_valid <= 1'b0;
    end else begin
      waiting_valid <= waiting_found;
    end
  end

  always_ff @(posedge clk) begin
    waiting_tag <= waiting_search;
    waiting_kind <= waiting_search_kind;
    waiting_literal <= waiting_search_literal;
  end

  assign waiting_ready = waiting_valid && !stop && !slot_busy[waiting_tag]
                         && slot_state[waiting_tag] == (waiting_kind == TEST_BLOCKER ? SLOT_CHECK : SLOT_TEST)
                         && (waiting_kind == TEST_BLOCKER || waiting_kind == TEST_CANDIDATE || lane_ok);

  // The table port goes to the visit just tested, then an arriving row, then the oldest waiting slot, and
  // only then to a new visit's blocker, which otherwise waits in its slot. Candidate and other-watch tests
  // lead to the relinks and implications that hold slots and set the level latency.
  always_comb begin
    next_test_valid = 1'b0;
    next_test_tag = '0;
    next_test_kind = TEST_BLOCKER;
    next_test_candidate = '0;
    next_test_literal = '0;
    continue_test = 1'b0;
    row_tested = 1'b0;
    new_tested = 1'b0;
    waiting_tested = 1'b0;
    if (test_valid && test_kind == TEST_CANDIDATE && test_false && !stop
        && (follow_kind == TEST_CANDIDATE || lane_ok)) begin
      continue_test = 1'b1;
      next_test_valid = 1'b1;
      next_test_tag = test_tag;
      next_test_kind = follow_kind;
      next_test_candidate = follow_candidate;
      next_test_literal = follow_literal;
    end else if (row_valid && !stop && (arrive_kind == TEST_CANDIDATE || lane_ok)) begin
      row_tested = 1'b1;
      next_test_valid = 1'b1;
      next_test_tag = row_tag;
      next_test_kind = arrive_kind;
      next_test_candidate = 4'd2;
      next_test_literal = arrive_literal;
    end else if (waiting_ready) begin
      waiting_tested = 1'b1;
      next_test_valid = 1'b1;
      next_test_tag = waiting_tag;
      next_test_kind = waiting_kind;
      next_test_candidate = slot_candidate[waiting_tag];
      next_test_literal = waiting_literal;
    end else if (new_visit) begin
      new_tested = 1'b1;
      next_test_valid = 1'b1;
      next_test_tag = ring_last;
      next_test_kind = TEST_BLOCKER;
      next_test_literal = new_from_handback ? handback_first.blocker : new_entry[10:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      test_valid <= 1'b0;
    end else begin
      test_valid <= next_test_valid;
    end
  end

  always_ff @(posedge clk) begin
    test_tag <= next_test_tag;
    test_kind <= next_test_kind;
    test_candidate <= next_test_candidate;
    test_literal <= next_test_literal;
    address_q <= ADDRESS_BITS'(predecode(next_test_literal[9:0]));
  end

  // test outcomes
  logic want_fetch;
  logic want_insert;
  logic want_event;

  assign want_fetch = test_valid && test_kind == TEST_BLOCKER && !test_true && !stop;
  assign want_insert = test_valid && test_kind == TEST_CANDIDATE && !test_false && !stop;
  assign want_event = test_valid && ((test_kind == TEST_OTHER && !test_true) || test_kind == TEST_ERROR);

  // clause request register; a swap or unlock displaces a fetch that its bank cannot take yet, since
  // that fetch may be waiting for a lock which only such a command releases
  logic                clause_free;
  logic                clause_bypass;
  logic                command_waiting;
  logic [TAG_BITS-1:0] command_slot;
  logic                fetch_waiting;
  logic [TAG_BITS-1:0] fetch_slot;
  logic                clause_preempt;
  logic                command_send;
  logic                fetch_send;

  always_comb begin
    command_waiting = 1'b0;
    command_slot = '0;
    fetch_waiting = 1'b0;
    fetch_slot = '0;
    for (int step = VISITS - 1; step >= 0; step--) begin
      logic [TAG_BITS-1:0] slot;
      slot = ring_slot(ring_first, step);
      if ((TAG_BITS+1)'(step) < ring_count && (slot_state[slot] == SLOT_SWAP || slot_state[slot] == SLOT_UNLOCK)) begin
        command_waiting = 1'b1;
        command_slot = slot;
      end
      if ((TAG_BITS+1)'(step) < ring_count && slot_state[slot] == SLOT_FETCH) begin
        fetch_waiting = 1'b1;
        fetch_slot = slot;
      end
    end
  end

  assign clause_free = !clause_valid || clause_ready;
  assign clause_preempt = clause_valid && !clause_ready && clause_request.kind == CLAUSE_FETCH && command_waiting;
  assign command_send = (clause_free || clause_preempt) && command_waiting;
  assign clause_bypass = clause_free && !command_waiting && want_fetch;
  assign fetch_send = clause_free && !command_waiting && !want_fetch && fetch_waiting && !stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clause_valid <= 1'b0;
    end else if (clause_free || clause_preempt) begin
      clause_valid <= command_send || clause_bypass || fetch_send;
    end
  end

  // Any blocker test opens the gate, because its outcome comes from the table read late in the cycle.
  logic clause_enable;
  logic clause_clock;

  assign clause_enable = command_send || (clause_free && !command_waiting && !stop
                                          && ((test_valid && test_kind == TEST_BLOCKER) || fetch_waiting));

  bcp_clock_gate u_clause_gate (
    .clk         (clk),
    .enable      (clause_enable),
    .test_enable (scan_en),
    .gclk        (clause_clock)
  );

  always_ff @(posedge clause_clock) begin
    if (command_send) begin
      clause_request.kind <= slot_state[command_slot] == SLOT_SWAP ? CLAUSE_SWAP : CLAUSE_UNLOCK;
      clause_request.bank <= slot_clause[command_slot][9:8];
      clause_request.row <= slot_clause[command_slot][7:0];
      clause_request.tag <= command_slot;
      clause_request.watch <= slot_watch[command_slot];
      clause_request.candidate <= slot_candidate[command_slot];
    end else if (clause_bypass || fetch_send) begin
      clause_request.kind <= CLAUSE_FETCH;
      clause_request.bank <= slot_clause[clause_bypass ? test_tag : fetch_slot][9:8];
      clause_request.row <= slot_clause[clause_bypass ? test_tag : fetch_slot][7:0];
      clause_request.tag <= clause_bypass ? test_tag : fetch_slot;
      clause_request.watch <= 1'b0;
      clause_request.candidate <= '0;
    end
  end

  // insert register
  logic                insert_free;
  logic                insert_bypass;
  logic                insert_waiting;
  logic [TAG_BITS-1:0] insert_slot;
  logic                insert_send;
  logic [TAG_BITS-1:0] insert_source;
  logic [10:0]         insert_literal;
  logic [8:0]          insert_head;
  logic [8:0]          insert_reserve;

  assign insert_free = !insert_valid || insert_ready;
  assign insert_bypass = insert_free && !insert_waiting && want_insert;

  always_comb begin
    insert_waiting = 1'b0;
    insert_slot = '0;
    for (int step = VISITS - 1; step >= 0; step--) begin
      logic [TAG_BITS-1:0] slot;
      slot = ring_slot(ring_first, step);
      if ((TAG_BITS+1)'(step) < ring_count && slot_state[slot] == SLOT_INSERT) begin
        insert_waiting = 1'b1;
        insert_slot = slot;
      end
    end
  end

  // a waiting insert goes first, so the data select does not hang on the table read
  assign insert_send = insert_free && insert_waiting && !stop;
  assign insert_source = insert_waiting ? insert_slot : test_tag;
  assign insert_literal = insert_waiting ? slot_candidate_literal[insert_slot] : test_literal;
  assign insert_head = head_index(insert_literal);

  // A hand-back visit's insert into the own bank carries the visit's reserved slot. The bank uses it when the
  // insert heads its queue, and the visit's slot fields cannot change before the answer comes back.
  assign insert_reserve = (insert_literal[1:0] == 2'(INDEX) && slot_handback[insert_source]) ? slot_location[insert_source] : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
    end else if (insert_free) begin
      insert_valid <= insert_bypass || insert_send;
    end
  end

  // any candidate test opens the gate, since its outcome is late
  logic insert_enable;
  logic insert_clock;

  assign insert_enable = insert_free && !stop && (insert_waiting || (test_valid && test_kind == TEST_CANDIDATE));

  bcp_clock_gate u_insert_gate (
    .clk         (clk),
    .enable      (insert_enable),
    .test_enable (scan_en),
    .gclk        (insert_clock)
  );

  always_ff @(posedge insert_clock) begin
    if (insert_bypass || insert_send) begin
      insert.bank <= insert_literal[1:0];
      insert.head <= insert_head;
      insert.head_row <= head_row(insert_head);
      insert.head_field <= head_field(insert_head);
      insert.blocker <= slot_row[insert_source][10:0];
      insert.clause <= slot_clause[insert_source];
      insert.tag <= insert_source;
      insert.reserved <= insert_reserve != '0;
      insert.reserve_slot <= insert_reserve;
    end
  end

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= want_event;
    end
  end

  // every final test opens the gate, since its outcome is late
  logic event_enable;
  logic event_clock;

  assign event_enable = test_valid && (test_kind == TEST_OTHER || test_kind == TEST_ERROR);

  bcp_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (event_enable),
    .test_enable (scan_en),
    .gclk        (event_clock)
  );

  always_ff @(posedge event_clock) begin
    if (want_event) begin
      walker_event.kind <= test_kind == TEST_ERROR ? EVENT_ERROR : (test_false ? EVENT_CONFLICT : EVENT_IMPLY);
      walker_event.literal <= test_literal;
      walker_event.clause <= slot_clause[test_tag];
      walker_event.bank <= slot_no_space_bank[test_tag];
    end
  end

  // retire in order; unlinks use the last entry kept in the list
  logic                retire_ready;
  logic [TAG_BITS-1:0] retire_slot;
  logic                local_free;
  logic                pred_head;
  logic [8:0]          pred_index;
  logic [8:0]          pred_slot;
  logic                from_head;
  logic [8:0]          from_index;
  logic                retire_unlink;
  logic                retire_keep;
  logic                retire_release;
  logic                retire_moved;
  logic [8:0]          keep_head;

  assign retire_slot = ring_first;
  assign local_free = !local_valid || local_done;

  always_comb begin
    retire_ready = 1'b0;
    retire_moved = 1'b0;
    retire_unlink = 1'b0;
    retire_keep = 1'b0;
    retire_release = 1'b0;
    from_head = slot_first[retire_slot] || pred_head;
    from_index = slot_first[retire_slot] ? slot_head[retire_slot] : pred_index;
    if (ring_count != '0) begin
      // a slot whose swap or unlock leaves in this cycle retires with it
      if (slot_state[retire_slot] == SLOT_MOVED || (slot_state[retire_slot] == SLOT_SWAP && command_send && command_slot == retire_slot)) begin
        // A hand-back that moves to another bank gives back the entry that its bank reserved for it. One
        // that moves within the bank took that entry along and releases nothing.
        retire_unlink = !slot_handback[retire_slot];
        retire_release = slot_handback[retire_slot] && !slot_within[retire_slot];
        retire_moved = 1'b1;
        retire_ready = local_free;
      end else if (slot_state[retire_slot] == SLOT_KEPT || (slot_state[retire_slot] == SLOT_UNLOCK && command_send && command_slot == retire_slot)) begin
        retire_keep = slot_handback[retire_slot];
        retire_ready = !retire_keep || local_free;
      end
    end
  end

  assign ring_retire = retire_ready;

  // during a flush, queued hand-backs are linked back once every visit has retired
  assign flush_keep = stop && chase == CHASE_IDLE && ring_count == '0 && handback_ready && local_free;
  assign keep_head = flush_keep ? handback_first.head : slot_head[retire_slot];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
    end else if (ring_retire && (retire_unlink || retire_keep || retire_release)) begin
      local_valid <= 1'b1;
    end else if (flush_keep) begin
      local_valid <= 1'b1;
    end else if (local_done) begin
      local_valid <= 1'b0;
    end
  end

  logic local_enable;
  logic local_clock;

  assign local_enable = flush_keep || (ring_retire && (retire_unlink || retire_keep || retire_release));

  bcp_clock_gate u_local_gate (
    .clk         (clk),
    .enable      (local_enable),
    .test_enable (scan_en),
    .gclk        (local_clock)
  );

  always_ff @(posedge local_clock) begin
    if (ring_retire && retire_unlink) begin
      local_op.kind <= from_head ? LOCAL_UNLINK_HEAD : LOCAL_UNLINK_ENTRY;
      local_op.head <= slot_head[retire_slot];
      local_op.row <= from_head ? head_row(from_index) : pred_slot[8:1];
      local_op.field <= from_head ? head_field(from_index) : {2'b00, pred_slot[0]};
      local_op.next <= slot_next[retire_slot];
      local_op.free_slot <= slot_location[retire_slot];
      local_op.blocker <= '0;
      local_op.clause <= '0;
    end else if ((ring_retire && retire_keep) || flush_keep) begin
      local_op.kind <= LOCAL_KEEP;
      local_op.head <= keep_head;
      local_op.row <= head_row(keep_head);
      local_op.field <= head_field(keep_head);
      local_op.next <= '0;
      local_op.free_slot <= flush_keep ? handback_first.slot : slot_location[retire_slot];
      local_op.blocker <= flush_keep ? handback_first.blocker : slot_blocker[retire_slot];
      local_op.clause <= flush_keep ? handback_first.clause : slot_clause[retire_slot];
    end else begin
      local_op.kind <= LOCAL_RELEASE;
      local_op.head <= slot_head[retire_slot];
      local_op.row <= '0;
      local_op.field <= '0;
      local_op.next <= '0;
      local_op.free_slot <= slot_location[retire_slot];
      local_op.blocker <= '0;
      local_op.clause <= '0;
    end
  end

  logic predecessor_enable;
  logic predecessor_clock;

  assign predecessor_enable = ring_retire && !slot_handback[retire_slot];

  bcp_clock_gate u_predecessor_gate (
    .clk         (clk),
    .enable      (predecessor_enable),
    .test_enable (scan_en),
    .gclk        (predecessor_clock)
  );

  always_ff @(posedge predecessor_clock) begin
    if (!retire_moved) begin
      pred_head <= 1'b0;
      pred_slot <= slot_location[retire_slot];
    end else begin
      pred_head <= from_head;
      pred_index <= from_index;
    end
  end

  // ring pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_first <= '0;
      ring_last <= '0;
      ring_count <= '0;
    end else begin
      if (new_visit) begin
        ring_last <= ring_slot(ring_last, 1);
      end
      if (ring_retire) begin
        ring_first <= ring_slot(ring_first, 1);
      end
      ring_count <= ring_count + (TAG_BITS+1)'(new_visit) - (TAG_BITS+1)'(ring_retire);
    end
  end

  // slot state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int slot = 0; slot < VISITS; slot++) begin
        slot_state[slot] <= SLOT_FREE;
        slot_busy[slot] <= 1'b0;
      end
    end else begin
      if (new_visit) begin
        slot_state[ring_last] <= SLOT_CHECK;
        slot_busy[ring_last] <= new_tested;
      end

      // A flush ends every visit that has not sent its insert. Its watch stays where it is, and a visit
      // that holds its clause lock releases it. A visit whose insert is out finishes its relink.
      if (stop) begin
        for (int slot = 0; slot < VISITS; slot++) begin
          if ((slot_state[slot] == SLOT_CHECK && !slot_busy[slot]) || slot_state[slot] == SLOT_FETCH) begin
            slot_state[slot] <= SLOT_KEPT;
          end
          if ((slot_state[slot] == SLOT_TEST && !slot_busy[slot]) || slot_state[slot] == SLOT_INSERT) begin
            slot_state[slot] <= SLOT_UNLOCK;
          end
        end
      end

      // table results
      if (test_valid) begin
        slot_busy[test_tag] <= continue_test;
        case (test_kind)
          TEST_BLOCKER: begin
            if (test_true || stop) slot_state[test_tag] <= SLOT_KEPT;
            else if (clause_bypass) slot_state[test_tag] <= SLOT_WAIT_ROW;
            else slot_state[test_tag] <= SLOT_FETCH;
          end
          TEST_CANDIDATE: begin
            if (stop) slot_state[test_tag] <= SLOT_UNLOCK;
            else if (test_false) slot_state[test_tag] <= SLOT_TEST;
            else if (insert_bypass) slot_state[test_tag] <= SLOT_WAIT_INSERT;
            else slot_state[test_tag] <= SLOT_INSERT;
          end
          default: begin
            slot_state[test_tag] <= SLOT_UNLOCK;
          end
        endcase
      end

      if (row_tested || waiting_tested) begin
        slot_busy[next_test_tag] <= 1'b1;
      end
      if (row_valid) begin
        slot_state[row_tag] <= SLOT_TEST;
      end

      if (clause_preempt) begin
        slot_state[clause_request.tag] <= SLOT_FETCH;
      end
      if (command_send) begin
        slot_state[command_slot] <= slot_state[command_slot] == SLOT_SWAP ? SLOT_MOVED : SLOT_KEPT;
      end
      if (fetch_send) begin
        slot_state[fetch_slot] <= SLOT_WAIT_ROW;
      end
      if (insert_send) begin
        slot_state[insert_slot] <= SLOT_WAIT_INSERT;
      end

      for (int bank = 0; bank < 4; bank++) begin
        if (response_valid[bank]) begin
          if (response_outcome[bank] == INSERT_NO_SPACE) begin
            slot_state[response_tag[bank]] <= SLOT_TEST;
          end else begin
            slot_state[response_tag[bank]] <= SLOT_SWAP;
          end
        end
      end

      if (ring_retire) begin
        slot_state[retire_slot] <= SLOT_FREE;
      end
    end
  end

  // candidate index
  always_ff @(posedge clk) begin
    if (new_visit) begin
      slot_candidate[ring_last] <= 4'd2;
    end

    if (row_valid) begin
      slot_candidate[row_tag] <= 4'd2;
    end

    if (test_valid && test_kind == TEST_CANDIDATE && test_false) begin
      slot_candidate[test_tag] <= test_candidate + 4'd1;
    end

    for (int bank = 0; bank < 4; bank++) begin
      if (response_valid[bank] && response_outcome[bank] == INSERT_NO_SPACE) begin
        slot_candidate[response_tag[bank]] <= slot_candidate[response_tag[bank]] + 4'd1;
      end
    end
  end

  // slot fields, gated per slot
  for (genvar slot = 0; slot < VISITS; slot++) begin : g_slot
    logic start_enable;
    logic start_clock;
    logic row_enable;
    logic row_clock;
    logic candidate_enable;
    logic candidate_clock;

    // fields set by a new visit, and the no-space record
    always_comb begin
      start_enable = new_visit && ring_last == TAG_BITS'(slot);
      for (int bank = 0; bank < 4; bank++) begin
        if (response_valid[bank] && response_outcome[bank] == INSERT_NO_SPACE && response_tag[bank] == TAG_BITS'(slot)) begin
          start_enable = 1'b1;
        end
      end
    end

    bcp_clock_gate u_start_gate (
      .clk         (clk),
      .enable      (start_enable),
      .test_enable (scan_en),
      .gclk        (start_clock)
    );

    logic        from_handback;
    logic        first;
    logic [8:0]  head;
    logic [8:0]  location;
    logic [8:0]  next_index;
    logic [10:0] blocker;
    logic [9:0]  clause;
    logic        no_space;
    logic [1:0]  no_space_bank;

    always_ff @(posedge start_clock) begin
      if (new_visit && ring_last == TAG_BITS'(slot)) begin
        from_handback <= new_from_handback;
        first <= !new_from_handback && chase_first;
        no_space <= 1'b0;
        no_space_bank <= '0;
        if (new_from_handback) begin
          head <= handback_first.head;
          location <= handback_first.slot;
          next_index <= '0;
          blocker <= handback_first.blocker;
          clause <= handback_first.clause;
        end else begin
          head <= list_head;
          location <= chase_slot;
          next_index <= new_entry[29:21];
          blocker <= new_entry[10:0];
          clause <= new_entry[20:11];
        end
      end

      for (int bank = 0; bank < 4; bank++) begin
        if (response_valid[bank] && response_outcome[bank] == INSERT_NO_SPACE && response_tag[bank] == TAG_BITS'(slot)) begin
          no_space <= 1'b1;
          no_space_bank <= 2'(bank);
        end
      end
    end

    assign slot_handback[slot] = from_handback;
    assign slot_first[slot] = first;
    assign slot_head[slot] = head;
    assign slot_location[slot] = location;
    assign slot_next[slot] = next_index;
    assign slot_blocker[slot] = blocker;
    assign slot_clause[slot] = clause;
    assign slot_no_space[slot] = no_space;
    assign slot_no_space_bank[slot] = no_space_bank;

    // clause row
    assign row_enable = row_valid && row_tag == TAG_BITS'(slot);

    bcp_clock_gate u_row_gate (
      .clk         (clk),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gclk        (row_clock)
    );

    logic [KEPT_BITS-1:0] row;
    logic                 watch;

    always_ff @(posedge row_clock) begin
      row <= kept_row(row_data, arrive_watch);
      watch <= arrive_watch;
    end

    assign slot_row[slot] = row;
    assign slot_watch[slot] = watch;

    // Every candidate test of the slot opens the gate, because whether it is false comes from the table
    // read late in the cycle.
    assign candidate_enable = test_valid && test_kind == TEST_CANDIDATE && test_tag == TAG_BITS'(slot);

    bcp_clock_gate u_candidate_gate (
      .clk         (clk),
      .enable      (candidate_enable),
      .test_enable (scan_en),
      .gclk        (candidate_clock)
    );

    logic [10:0] candidate_literal;

    always_ff @(posedge candidate_clock) begin
      if (!test_false) begin
        candidate_literal <= test_literal;
      end
    end

    assign slot_candidate_literal[slot] = candidate_literal;

    // the placed insert's literal is in the own bank, compared ahead of the retire select
    assign slot_within[slot] = candidate_literal[1:0] == 2'(INDEX);
  end

  assign idle = ring_count == '0 && handback_count == '0 && queue_count == 3'd0 && chase == CHASE_IDLE
                && !test_valid && !clause_valid && !insert_valid && !local_valid && !event_valid;

  assign visit_count = new_visit;
  assign skip_count = test_valid && test_kind == TEST_BLOCKER && test_true;
  assign relink_count = command_send && slot_state[command_slot] == SLOT_SWAP;

endmodule
