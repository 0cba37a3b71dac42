module bcp_watch_bank
  import bcp_pkg::*;
#(
  parameter int NUM_VARS = 640,
  parameter int HEAD_ROWS = 46
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // load port
  input  logic            load_valid,
  input  logic [7:0]      load_row,
  input  logic [63:0]     load_data,

  // walk reads of the own walker
  input  logic            walk_request,
  input  logic [7:0]      walk_row,
  input  logic            walk_head,
  input  logic [8:0]      walk_index,
  output logic            walk_grant,
  output logic [63:0]     read_data,

  // inserts from the relink crossbar
  input  logic            insert_valid,
  input  insert_request_t insert,
  input  logic [1:0]      insert_source,
  output logic            insert_ready,
  output logic            response_valid,
  output logic [1:0]      response_walker,
  output logic [TAG_BITS-1:0] response_tag,
  output logic [1:0]      response_outcome,

  // hand-back to the own walker
  output logic            handback_valid,
  output handback_t       handback,

  // unlinks and keep links of the own walker, in order
  input  logic            local_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  local_op_t       local_op,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic            local_done,

  // no insert is in flight when the engine is quiescent, so no insert can meet a record made before
  input  logic            quiescent,

  output logic [8:0]      free_count,
  output logic            idle
);

  localparam int HEADS = NUM_VARS / 2;
  localparam int ENTRY_ROWS = 256 - HEAD_ROWS;
  localparam int SLOTS = 2 * ENTRY_ROWS;
  localparam int INSERT_DEPTH = 2;

  // memory port
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_wdata;

  bcp_sram_256x64 u_memory (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (memory_enable),
    .we      (memory_write),
    .addr    (memory_address),
    .wdata   (memory_wdata),
    .rdata   (read_data)
  );

  // insert queue
  insert_request_t queue_entry [INSERT_DEPTH];
  logic [1:0]      queue_source [INSERT_DEPTH];
  logic [1:0]      queue_count;
  logic            queue_pop;
  /* verilator lint_off UNUSEDSIGNAL */
  insert_request_t head_insert;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]      head_source;

  assign insert_ready = queue_count < 2'(INSERT_DEPTH);

  assign head_insert = queue_entry[0];
  assign head_source = queue_source[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(insert_valid && insert_ready) - 2'(queue_pop);
    end
  end

  // queue entry gates
  logic [INSERT_DEPTH-1:0] queue_enable;
  logic [INSERT_DEPTH-1:0] queue_clock;
  logic                    queue_push;
  logic                    queue_push_front;

  assign queue_push = insert_valid && insert_ready;
  assign queue_push_front = queue_count == 2'd0 || (queue_count == 2'd1 && queue_pop);
  assign queue_enable[0] = queue_pop || (queue_push && queue_push_front);
  assign queue_enable[1] = queue_push && !queue_push_front;

  for (genvar entry = 0; entry < INSERT_DEPTH; entry++) begin : g_queue
    insert_request_t request;
    logic [1:0]      source;

    bcp_clock_gate u_queue_gate (
      .clk         (clk),
      .enable      (queue_enable[entry]),
      .test_enable (scan_en),
      .gclk        (queue_clock[entry])
    );

    if (entry == 0) begin : g_front
      always_ff @(posedge queue_clock[entry]) begin
        if (insert_valid && insert_ready && queue_push_front) begin
          request <= insert;
          source <= insert_source;
        end else begin
          request <= queue_entry[1];
          source <= queue_source[1];
        end
      end
    end else begin : g_back
      always_ff @(posedge queue_clock[entry]) begin
        request <= insert;
        source <= insert_source;
      end
    end

    assign queue_entry[entry] = request;
    assign queue_source[entry] = source;
  end

  // record of head reads since the engine was last quiescent
  logic [HEADS-1:0] record;
  logic [511:0]     record_read;
  logic             lookup_valid;
  logic             lookup_record;

  // Below 1,024 variables a head index can pass the last head. Such a head is read as never visited, where
  // a read past the end would give x.
  assign record_read = 512'(record);

  // Gated by 32 lists. The clear at quiescence opens only a group with a bit set, since a group of
  // zeros would load the zeros it holds.
  localparam int RECORD_GROUPS = (HEADS + 31) / 32;

  for (genvar group = 0; group < RECORD_GROUPS; group++) begin : g_record
    logic record_enable;
    logic record_clock;

    assign record_enable = !rst_n || (quiescent && |record_read[32*group +: 32])
                           || (walk_grant && walk_head && walk_index[8:5] == 4'(group));

    bcp_clock_gate u_record_gate (
      .clk         (clk),
      .enable      (record_enable),
      .test_enable (scan_en),
      .gclk        (record_clock)
    );

    for (genvar index = 0; index < 32; index++) begin : g_head
      if (32 * group + index < HEADS) begin : g_flop
        logic visited;

        always_ff @(posedge record_clock) begin
          if (!rst_n || quiescent) begin
            visited <= 1'b0;
          end else if (walk_grant && walk_head && walk_index == 9'(32 * group + index)) begin
            visited <= 1'b1;
          end
        end

        assign record[32*group + index] = visited;
      end
    end
  end

  // The record is looked up for the insert that heads the queue in the next cycle. A head read granted in
  // this cycle is counted at once, so a burst that starts in the next cycle sees it.
  logic [8:0] next_head;
  logic       next_valid;

  always_comb begin
    next_valid = 1'b1;
    next_head = insert.head;
    if (!queue_pop && queue_count != 2'd0) begin
      next_head = queue_entry[0].head;
    end else if (queue_pop && queue_count == 2'd2) begin
      next_head = queue_entry[1].head;
    end else if (!(insert_valid && insert_ready)) begin
      next_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_record <= 1'b0;
    end else begin
      lookup_valid <= next_valid;
      lookup_record <= record_read[next_head] || (walk_grant && walk_head && walk_index == next_head);
    end
  end

  // free entries, one bit for each slot of an entry row, indexed by the slot itself
  logic [511:0] free;
  logic         free_set;
  logic [8:0]   free_set_slot;
  logic         free_take;
  logic [8:0]   free_take_slot;
  logic [8:0]   load_free_before;
  logic [8:0]   load_free_after;
  logic         load_entry_row;
  logic [1:0]   load_row_free;

  // a take is made in the idle state and a release in the unlink write, so they never meet
  logic       free_change;
  logic [8:0] free_change_slot;

  assign free_change = free_take || free_set;
  assign free_change_slot = free_set ? free_set_slot : free_take_slot;

  assign load_entry_row = load_valid && load_row >= 8'(HEAD_ROWS);
  assign load_row_free = free[2*load_row +: 2];

  always_comb begin
    load_free_before = '0;
    load_free_after = '0;
    if (load_entry_row) begin
      load_free_before = 9'(load_row_free[0]) + 9'(load_row_free[1]);
      load_free_after = 9'(!load_data[31]) + 9'(!load_data[63]);
    end
  end

  // Gated by 32 slots. Entry slots start at 2 * HEAD_ROWS, and a first group with fewer than eight of
  // them joins the next group.
  localparam int FREE_FIRST = (2 * HEAD_ROWS + 7) / 32;
  localparam int FREE_GROUPS = 16 - FREE_FIRST;

  logic [FREE_GROUPS-1:0] free_enable;
  logic [FREE_GROUPS-1:0] free_clock;
  logic [3:0]             load_group;
  logic [3:0]             change_group;

  assign load_group = load_row[7:4] < 4'(FREE_FIRST) ? 4'(FREE_FIRST) : load_row[7:4];
  assign change_group = free_change_slot[8:5] < 4'(FREE_FIRST) ? 4'(FREE_FIRST) : free_change_slot[8:5];

  for (genvar group = 0; group < FREE_GROUPS; group++) begin : g_free_group
    assign free_enable[group] = !rst_n || (load_entry_row && load_group == 4'(FREE_FIRST + group))
                                || (free_change && change_group == 4'(FREE_FIRST + group));

    bcp_clock_gate u_free_gate (
      .clk         (clk),
      .enable      (free_enable[group]),
      .test_enable (scan_en),
      .gclk        (free_clock[group])
    );
  end

  for (genvar slot = 0; slot < 512; slot++) begin : g_free
    if (slot >= 2 * HEAD_ROWS) begin : g_entry
      localparam int GROUP = (slot / 32 < FREE_FIRST ? FREE_FIRST : slot / 32) - FREE_FIRST;

      logic available;

      always_ff @(posedge free_clock[GROUP]) begin
        if (!rst_n) begin
          available <= 1'b1;
        end else begin
          if (load_entry_row && load_row == 8'(slot / 2)) begin
            available <= !load_data[32 * (slot % 2) + 31];
          end
          if (free_change && free_change_slot == 9'(slot)) begin
            available <= free_set;
          end
        end
      end

      assign free[slot] = available;
    end else begin : g_head
      assign free[slot] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= 9'(SLOTS);
    end else begin
      free_count <= free_count + load_free_after - load_free_before + 9'(free_set) - 9'(free_take);
    end
  end

  // entry row written last, so an insert into its free half needs no read
  logic        last_valid;
  logic [7:0]  last_row;
  logic [63:0] last_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (memory_enable && memory_write && memory_address >= 8'(HEAD_ROWS)) begin
      last_valid <= 1'b1;
    end
  end

  logic last_enable;
  logic last_clock;

  assign last_enable = memory_enable && memory_write && memory_address >= 8'(HEAD_ROWS);

  bcp_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (last_enable),
    .test_enable (scan_en),
    .gclk        (last_clock)
  );

  always_ff @(posedge last_clock) begin
    last_row <= memory_address;
    last_data <= memory_wdata;
  end

  // allocation candidate, refreshed every cycle
  localparam logic [1:0] ALLOCATE_NONE = 2'd0;
  localparam logic [1:0] ALLOCATE_LAST = 2'd1;
  localparam logic [1:0] ALLOCATE_EMPTY = 2'd2;
  localparam logic [1:0] ALLOCATE_READ = 2'd3;

  logic [1:0] allocate_kind;
  logic [8:0] allocate_slot;
  logic [1:0] candidate_kind;
  logic [8:0] candidate_slot;

  // lowest row with a free half; its other half decides whether the write needs a read first
  always_comb begin
    logic [255:0] row_any;
    first_row_t   first;
    for (int row = 0; row < 256; row++) begin
      row_any[row] = free[2*row] || free[2*row + 1];
    end
    first = first_row(row_any, free);
    candidate_kind = ALLOCATE_NONE;
    candidate_slot = {first.index, !first.bits[0]};
    if (first.found) begin
      if (&first.bits) begin
        candidate_kind = ALLOCATE_EMPTY;
      end else if (last_valid && last_row == candidate_slot[8:1]) begin
        candidate_kind = ALLOCATE_LAST;
      end else begin
        candidate_kind = ALLOCATE_READ;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocate_kind <= ALLOCATE_NONE;
    end else begin
      allocate_kind <= candidate_kind;
    end
  end

  always_ff @(posedge clk) begin
    allocate_slot <= candidate_slot;
  end

  // port sequencer: a walk read, or an insert, keep link or unlink done as one uninterrupted burst
  typedef enum logic [2:0] {
    PORT_IDLE,
    PORT_ENTRY,
    PORT_ENTRY_WRITE,
    PORT_HEAD_WRITE,
    PORT_UNLINK_WRITE
  } port_state_t;

  port_state_t state;
  logic        local_turn;
  logic        burst_keep;
  logic [7:0]  burst_row;
  logic [2:0]  burst_field;
  logic [10:0] burst_blocker;
  logic [9:0]  burst_clause;
  logic [8:0]  burst_slot;
  logic [8:0]  burst_next;
  logic        burst_entry_half;
  logic        burst_head_unlink;
  logic        burst_release;
  logic [1:0]  entry_kind;
  logic [63:0] head_data;

  logic        handback_now;
  logic        handback_reserve;
  logic        reserved;
  logic [8:0]  take_slot;
  logic        insert_space;
  logic        candidate_stale;
  logic        insert_request;
  logic        local_request;
  logic        start_walk;
  logic        start_insert;
  logic        start_local;

  logic        local_busy;

  // An insert or a hand-back takes its entry in the cycle in which it is decided, and a bank with no
  // free entry answers no space instead. The allocation candidate is refreshed a cycle after each take
  // or load write, so no insert or hand-back is decided in that cycle. A hand-back visit of the own
  // walker that moves within the bank brings its reserved slot and takes none.
  assign reserved = head_insert.reserved;
  assign take_slot = reserved ? head_insert.reserve_slot : allocate_slot;
  assign handback_now = state == PORT_IDLE && !load_valid && lookup_valid && lookup_record && !candidate_stale;
  assign handback_reserve = handback_now && insert_space;
  assign insert_request = lookup_valid && !lookup_record && !candidate_stale;
  assign insert_space = allocate_kind != ALLOCATE_NONE || reserved;
  assign local_request = local_valid && !local_busy;

  // The walk read goes first, because every visit comes from it and a walk stops by itself once its
  // walker's slots are full. Inserts and bank operations take turns behind it.
  always_comb begin
    start_walk = 1'b0;
    start_insert = 1'b0;
    start_local = 1'b0;
    if (state == PORT_IDLE && !load_valid) begin
      if (walk_request) start_walk = 1'b1;
      else if (insert_request && !(local_request && local_turn)) start_insert = 1'b1;
      else if (local_request) start_local = 1'b1;
    end
  end

  assign walk_grant = start_walk;
  assign queue_pop = start_insert || handback_now;

  function automatic logic [63:0] set_head(input logic [63:0] row, input logic [2:0] field, input logic [8:0] slot);
    set_head = row;
    for (int index = 0; index < 7; index++) begin
      if (field == 3'(index)) begin
        set_head[9*index +: 9] = slot;
      end
    end
  endfunction

  function automatic logic [8:0] get_head(input logic [63:0] row, input logic [2:0] field);
    get_head = '0;
    for (int index = 0; index < 7; index++) begin
      if (field == 3'(index)) begin
        get_head = row[9*index +: 9];
      end
    end
  endfunction

  function automatic logic [31:0] make_entry(input logic [10:0] blocker, input logic [9:0] clause, input logic [8:0] next);
    make_entry = {1'b1, 1'b0, next, clause, blocker};
  endfunction

  logic [8:0]  old_head;
  logic [31:0] new_entry;
  logic [63:0] entry_row;
  logic        entry_half;

  always_comb begin
    entry_half = burst_slot[0];
    old_head = get_head(state == PORT_ENTRY ? read_data : head_data, burst_field);
    new_entry = make_entry(burst_blocker, burst_clause, old_head);
    entry_row = '0;
    if (entry_kind == ALLOCATE_LAST) begin
      entry_row = last_data;
    end
    if (state == PORT_ENTRY_WRITE) begin
      entry_row = read_data;
    end
    if (entry_half) begin
      entry_row[63:32] = new_entry;
    end else begin
      entry_row[31:0] = new_entry;
    end
  end

  // port drive
  always_comb begin
    memory_enable = 1'b0;
    memory_write = 1'b0;
    memory_address = '0;
    memory_wdata = '0;
    if (load_valid) begin
      memory_enable = 1'b1;
      memory_write = 1'b1;
      memory_address = load_row;
      memory_wdata = load_data;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (start_walk) begin
            memory_enable = 1'b1;
            memory_address = walk_row;
          end else if (start_insert) begin
            memory_enable = insert_space;
            memory_address = head_insert.head_row;
          end else if (start_local) begin
            memory_enable = local_op.kind != LOCAL_RELEASE;
            memory_address = local_op.row;
          end
        end
        PORT_ENTRY: begin
          memory_enable = 1'b1;
          memory_write = entry_kind != ALLOCATE_READ;
          memory_address = burst_slot[8:1];
          memory_wdata = entry_row;
        end
        PORT_ENTRY_WRITE: begin
          memory_enable = 1'b1;
          memory_write = 1'b1;
          memory_address = burst_slot[8:1];
          memory_wdata = entry_row;
        end
        PORT_HEAD_WRITE: begin
          memory_enable = 1'b1;
          memory_write = 1'b1;
          memory_address = burst_row;
          memory_wdata = set_head(head_data, burst_field, burst_slot);
        end
        default: begin
          memory_enable = !burst_release;
          memory_write = 1'b1;
          memory_address = burst_row;
          if (burst_head_unlink) begin
            memory_wdata = set_head(read_data, burst_field, burst_next);
          end else begin
            memory_wdata = read_data;
            if (burst_entry_half) begin
              memory_wdata[61:53] = burst_next;
            end else begin
              memory_wdata[29:21] = burst_next;
            end
          end
        end
      endcase
    end
  end

  assign free_take = ((start_insert && insert_space) || handback_reserve) && !reserved;
  assign free_take_slot = allocate_slot;
  assign free_set = state == PORT_UNLINK_WRITE;
  assign free_set_slot = burst_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      candidate_stale <= 1'b0;
    end else begin
      candidate_stale <= free_take || load_entry_row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= PORT_IDLE;
      local_turn <= 1'b0;
    end else begin
      case (state)
        PORT_IDLE: begin
          if (start_insert) local_turn <= 1'b1;
          if (start_local) local_turn <= 1'b0;
          if ((start_insert && insert_space) || (start_local && local_op.kind == LOCAL_KEEP)) begin
            state <= PORT_ENTRY;
          end else if (start_local) begin
            state <= PORT_UNLINK_WRITE;
          end
        end
        PORT_ENTRY: begin
          if (entry_kind == ALLOCATE_READ) state <= PORT_ENTRY_WRITE;
          else state <= PORT_HEAD_WRITE;
        end
        PORT_ENTRY_WRITE: state <= PORT_HEAD_WRITE;
        default: state <= PORT_IDLE;
      endcase
    end
  end

  // the other half of the entry's slot decides whether its row is read first
  logic insert_partner_free;
  logic keep_partner_free;

  assign insert_partner_free = free[{allocate_slot[8:1], !allocate_slot[0]}];
  assign keep_partner_free = free[{local_op.free_slot[8:1], !local_op.free_slot[0]}];

  // burst gates
  logic burst_enable;
  logic burst_clock;
  logic burst_local_enable;
  logic burst_local_clock;
  logic head_data_enable;
  logic head_data_clock;

  assign burst_enable = start_insert || start_local;
  assign burst_local_enable = start_local;
  assign head_data_enable = state == PORT_ENTRY;

  bcp_clock_gate u_burst_gate (
    .clk         (clk),
    .enable      (burst_enable),
    .test_enable (scan_en),
    .gclk        (burst_clock)
  );

  bcp_clock_gate u_burst_local_gate (
    .clk         (clk),
    .enable      (burst_local_enable),
    .test_enable (scan_en),
    .gclk        (burst_local_clock)
  );

  bcp_clock_gate u_head_data_gate (
    .clk         (clk),
    .enable      (head_data_enable),
    .test_enable (scan_en),
    .gclk        (head_data_clock)
  );

  always_ff @(posedge burst_clock) begin
    if (start_insert) begin
      burst_keep <= 1'b0;
      burst_row <= head_insert.head_row;
      burst_field <= head_insert.head_field;
      burst_blocker <= head_insert.blocker;
      burst_clause <= head_insert.clause;
      burst_slot <= take_slot;
      // A brought slot always reads its row first, whatever its partner half holds, so the move's burst keeps
      // its four port cycles. The read is correct in every case.
      entry_kind <= reserved ? ALLOCATE_READ
                    : insert_partner_free ? ALLOCATE_EMPTY
                    : (last_valid && last_row == allocate_slot[8:1]) ? ALLOCATE_LAST : ALLOCATE_READ;
    end
    if (start_local) begin
      burst_keep <= 1'b1;
      burst_row <= local_op.row;
      burst_field <= local_op.field;
      burst_blocker <= local_op.blocker;
      burst_clause <= local_op.clause;
      burst_slot <= local_op.free_slot;
      entry_kind <= keep_partner_free ? ALLOCATE_EMPTY
                    : (last_valid && last_row == local_op.free_slot[8:1]) ? ALLOCATE_LAST : ALLOCATE_READ;
    end
  end

  always_ff @(posedge burst_local_clock) begin
    burst_next <= local_op.next;
    burst_entry_half <= local_op.field[0];
    burst_head_unlink <= local_op.kind == LOCAL_UNLINK_HEAD;
    burst_release <= local_op.kind == LOCAL_RELEASE;
  end

  always_ff @(posedge head_data_clock) begin
    head_data <= read_data;
  end

  // a local op stays valid at the walker until it is done
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_busy <= 1'b0;
    end else if (start_local) begin
      local_busy <= 1'b1;
    end else if (local_done) begin
      local_busy <= 1'b0;
    end
  end

  assign local_done = burst_keep && local_busy && (state == PORT_HEAD_WRITE || state == PORT_UNLINK_WRITE);

  // responses and hand-backs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
      handback_valid <= 1'b0;
    end else begin
      response_valid <= handback_now || start_insert;
      handback_valid <= handback_reserve;
    end
  end

  always_ff @(posedge clk) begin
    if (handback_now || start_insert) begin
      response_walker <= head_source;
      response_tag <= head_insert.tag;
      if (!insert_space) begin
        response_outcome <= INSERT_NO_SPACE;
      end else if (handback_now) begin
        response_outcome <= INSERT_HANDED_BACK;
      end else begin
        response_outcome <= INSERT_COMMITTED;
      end
    end
  end

  logic handback_enable;
  logic handback_clock;

  assign handback_enable = handback_now;

  bcp_clock_gate u_handback_gate (
    .clk         (clk),
    .enable      (handback_enable),
    .test_enable (scan_en),
    .gclk        (handback_clock)
  );

  always_ff @(posedge handback_clock) begin
    handback.head <= head_insert.head;
    handback.blocker <= head_insert.blocker;
    handback.clause <= head_insert.clause;
    handback.slot <= take_slot;
  end

  assign idle = state == PORT_IDLE && queue_count == 2'd0 && !local_busy && !response_valid && !handback_valid;

endmodule
