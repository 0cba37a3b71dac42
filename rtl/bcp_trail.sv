module bcp_trail
  import bcp_pkg::*;
#(
  parameter int NUM_VARS = 640
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            running,
  input  logic            quiescent,

  // decision port, registered at the pins
  input  logic            dec_valid,
  input  logic [31:0]     dec_data,
  output logic            dec_ready,

  // literals to the walkers
  output logic [3:0]      literal_push,
  output logic [8:0]      literal_head,
  output logic [7:0]      literal_row,
  output logic [2:0]      literal_field,
  input  logic [3:0]      literal_full,
  output logic            flush_active,

  // assignment table
  output logic [63:0]     table_address,
  input  logic            table_assigned,
  input  logic            table_value,
  output logic            table_write,
  output logic            table_clear,
  output logic [9:0]      table_variable,
  output logic            table_new_value,
  output logic            table_attempt,
  output logic            table_second_clear,
  output logic [9:0]      table_second_variable,

  // walker events and how the table took them
  input  logic [3:0]      event_valid,
  input  walker_event_t [3:0] walker_event,
  input  logic [3:0]      imply_written,
  input  logic [3:0]      imply_dropped,
  input  logic [3:0]      imply_conflict,

  // lanes to the implication port: the trail's own in lane 0, walkers' in 1 to 4
  output logic [4:0]      lane_valid,
  output logic [4:0][31:0] lane_data,
  input  logic            lane_ok,

  output logic            error,
  output logic            idle,
  output logic            command_count,
  output logic            bad_command_count,
  output logic [2:0]      implied_count,
  output logic [2:0]      conflict_count,
  output logic [2:0]      dropped_count,
  output logic [2:0]      deferred_count
);

  // the table reads only the groups that exist, so only those address bits are registered
  localparam int ADDRESS_BITS = 32 + (NUM_VARS + 31) / 32;

  logic [ADDRESS_BITS-1:0] address_q;

  assign table_address = 64'(address_q);

  localparam int COMMAND_DEPTH = 16;
  localparam int IMPLIED_DEPTH = 48;

  // pin register
  logic        input_valid;
  logic [31:0] input_data;
  logic [3:0]  input_opcode;
  logic        input_known;
  logic        input_flush;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= dec_valid && dec_ready;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= dec_data;
  end

  assign input_opcode = input_data[31:28];
  assign input_known = input_opcode >= OP_ASSIGN && input_opcode <= OP_FENCE;
  assign input_flush = input_valid && input_opcode == OP_FLUSH;
  assign command_count = input_valid;

  // a malformed command and a false PROPAGATE can meet in one cycle, so the second is counted later
  logic       propagate_bad;
  logic       input_bad;
  logic [1:0] bad_backlog;
  logic [1:0] bad_total;

  assign input_bad = input_valid && !input_known;
  assign bad_total = bad_backlog + 2'(input_bad) + 2'(propagate_bad);
  assign bad_command_count = bad_total != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_backlog <= '0;
    end else begin
      bad_backlog <= bad_total - 2'(bad_command_count);
    end
  end

  // Commands are queued without bits 25:22, which no command reads, and without opcode bit 31, which is
  // 0 for every opcode that is queued.
  localparam int COMMAND_BITS = 27;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [COMMAND_BITS-1:0] pack_command(input logic [31:0] data);
    pack_command = {data[30:26], data[21:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [31:0] unpack_command(input logic [COMMAND_BITS-1:0] stored);
    unpack_command = {1'b0, stored[26:22], 4'd0, stored[21:0]};
  endfunction

  // command queue
  logic [COMMAND_BITS-1:0] command [COMMAND_DEPTH];
  logic [COMMAND_DEPTH-1:0] command_live;
  logic [COMMAND_DEPTH-1:0] command_drop;
  logic [3:0]  command_read;
  logic [3:0]  command_write;
  logic [4:0]  command_count_now;
  logic [4:0]  command_count_next;
  logic        command_push;
  logic        command_pop;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] head_command;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        head_drop;
  logic        head_step;
  logic [3:0]  head_opcode;

  logic        queue_empty;

  // a command that finds the queue empty is picked from the pin register in the cycle that it is written
  assign command_push = input_valid && input_known;
  assign queue_empty = command_count_now == '0;
  assign head_command = unpack_command(queue_empty ? pack_command(input_data) : command[command_read]);
  assign head_drop = !queue_empty && command_drop[command_read];
  assign head_opcode = head_command[31:28];
  assign command_count_next = command_count_now + 5'(command_push) - 5'(command_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_read <= '0;
      command_write <= '0;
      command_count_now <= '0;
      command_live <= '0;
      command_drop <= '0;
    end else begin
      command_count_now <= command_count_next;
      if (command_pop) begin
        command_read <= command_read + 4'd1;
        command_live[command_read] <= 1'b0;
      end
      // FLUSH drops every command queued before it except earlier flushes. An ASSIGN whose A has been
      // dispatched is finished with B, because the table already holds A.
      if (input_flush) begin
        for (int index = 0; index < COMMAND_DEPTH; index++) begin
          if (command_live[index] && unpack_command(command[index])[31:28] != OP_FLUSH
              && !(command_pop && 4'(index) == command_read)
              && !(head_step && 4'(index) == command_read)) begin
            command_drop[index] <= 1'b1;
          end
        end
      end
      if (command_push) begin
        command_write <= command_write + 4'd1;
        command_live[command_write] <= !(queue_empty && command_pop);
        command_drop[command_write] <= 1'b0;
      end
    end
  end

  // queue entries, one clock gate each
  for (genvar index = 0; index < COMMAND_DEPTH; index++) begin : g_command
    logic                    command_enable;
    logic                    command_clock;
    logic [COMMAND_BITS-1:0] entry;

    assign command_enable = command_push && command_write == 4'(index);

    bcp_clock_gate u_command_gate (
      .clk         (clk),
      .enable      (command_enable),
      .test_enable (scan_en),
      .gclk        (command_clock)
    );

    always_ff @(posedge command_clock) begin
      entry <= pack_command(input_data);
    end

    assign command[index] = entry;
  end

  // dec_ready leaves room for the beat in the pin register
  logic ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= running && !error && command_count_next <= 5'(COMMAND_DEPTH - 2);
    end
  end

  assign dec_ready = ready_q;

  // flushes queued and not yet answered
  logic [4:0] flush_pending;
  logic       flush_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush_pending <= '0;
    end else begin
      flush_pending <= flush_pending + 5'(input_flush) - 5'(flush_done);
    end
  end

  assign flush_active = flush_pending != '0;

  // Implied literals waiting for their walk. Every implication of a cycle gets its place before the table
  // has decided on it, and one that was not written leaves an empty place, which is popped unsent.
  logic [8:0] implied_head [IMPLIED_DEPTH];
  logic [1:0] implied_bank [IMPLIED_DEPTH];
  logic [IMPLIED_DEPTH-1:0] implied_live;
  logic [5:0] implied_read;
  logic [5:0] implied_write;
  logic [5:0] implied_used;
  logic [5:0] implied_room;
  logic       implied_pop;
  logic [2:0] implied_pushes;
  logic [3:0] push_want;
  logic [3:0] push_take;
  logic [1:0] push_offset [4];

  function automatic logic [5:0] implied_next(input logic [5:0] position, input logic [2:0] step);
    logic [6:0] sum;
    sum = 7'(position) + 7'(step);
    implied_next = sum >= 7'(IMPLIED_DEPTH) ? 6'(sum - 7'(IMPLIED_DEPTH)) : 6'(sum);
  endfunction

  assign implied_room = 6'(IMPLIED_DEPTH) - implied_used;

  logic [8:0] first_head;
  logic [1:0] first_bank;
  logic       first_live;

  always_comb begin
    first_head = '0;
    first_bank = '0;
    first_live = 1'b0;
    for (int index = 0; index < IMPLIED_DEPTH; index++) begin
      if (implied_read == 6'(index)) begin
        first_head = implied_head[index];
        first_bank = implied_bank[index];
        first_live = implied_live[index];
      end
    end
  end

  always_comb begin
    logic [2:0] taken;
    taken = '0;
    for (int walker = 0; walker < 4; walker++) begin
      push_want[walker] = event_valid[walker] && walker_event[walker].kind == EVENT_IMPLY && !flush_active;
      push_offset[walker] = taken[1:0];
      push_take[walker] = push_want[walker] && 6'(taken) < implied_room;
      if (push_take[walker]) begin
        taken = taken + 3'd1;
      end
    end
    implied_pushes = taken;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush_active) begin
      implied_read <= '0;
      implied_write <= '0;
      implied_used <= '0;
    end else begin
      implied_write <= implied_next(implied_write, implied_pushes);
      if (implied_pop) begin
        implied_read <= implied_next(implied_read, 3'd1);
      end
      implied_used <= implied_used + 6'(implied_pushes) - 6'(implied_pop);
    end
  end

  // Place i of the queue is in bank i mod 4, and the places of one cycle are consecutive, so each bank
  // takes at most one walker's literal a cycle.
  logic        bank_take [4];
  logic [5:0]  bank_place [4];
  logic [10:0] bank_literal [4];
  logic        bank_live [4];

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      logic [1:0] offset;
      offset = 2'(bank) - implied_write[1:0];
      bank_take[bank] = 1'b0;
      bank_place[bank] = implied_next(implied_write, 3'(offset));
      bank_literal[bank] = '0;
      bank_live[bank] = 1'b0;
      for (int walker = 0; walker < 4; walker++) begin
        if (push_take[walker] && push_offset[walker] == offset) begin
          bank_take[bank] = 1'b1;
          bank_literal[bank] = walker_event[walker].literal;
          bank_live[bank] = imply_written[walker];
        end
      end
    end
  end

  // queue places, one clock gate each
  for (genvar index = 0; index < IMPLIED_DEPTH; index++) begin : g_implied
    logic       implied_enable;
    logic       implied_clock;
    logic [8:0] entry_head;
    logic [1:0] entry_bank;
    logic       entry_live;

    assign implied_enable = bank_take[index % 4] && bank_place[index % 4] == 6'(index);

    bcp_clock_gate u_implied_gate (
      .clk         (clk),
      .enable      (implied_enable),
      .test_enable (scan_en),
      .gclk        (implied_clock)
    );

    always_ff @(posedge implied_clock) begin
      entry_head <= {bank_literal[index % 4][9:2], !bank_literal[index % 4][10]};
      entry_bank <= bank_literal[index % 4][1:0];
      entry_live <= bank_live[index % 4];
    end

    assign implied_head[index] = entry_head;
    assign implied_bank[index] = entry_bank;
    assign implied_live[index] = entry_live;
  end

  // command stage: the first picks, the second reads the table and acts
  typedef enum logic [2:0] {
    STEP_ASSIGN,
    STEP_CLEAR,
    STEP_PROPAGATE,
    STEP_FENCE_FLUSHED
  } step_t;

  logic        stage_valid;
  step_t       stage_step;
  logic [10:0] stage_literal;
  logic        stage_second_valid;
  logic [9:0]  stage_second;
  logic [15:0] stage_tag;
  logic        stage_fire;
  logic        stage_free;

  logic        pick_valid;
  step_t       pick_step;
  logic [10:0] pick_literal;
  logic        pick_pop;
  logic        pick_next_step;
  logic        settled;
  logic        clearing;
  logic        marker_send;
  logic [2:0]  marker_kind;
  logic        marker_sent;

  // An UNASSIGN starts no walk and sends no lane, so a run of them picked on a settled engine leaves it
  // settled, and the next command does not wait for the quiescence register to see the stage empty again.
  assign settled = (quiescent && !stage_valid && !marker_sent && implied_used == '0) || clearing;

  always_comb begin
    pick_valid = 1'b0;
    pick_step = STEP_ASSIGN;
    pick_literal = head_step ? head_command[21:11] : head_command[10:0];
    pick_pop = 1'b0;
    pick_next_step = 1'b0;
    marker_send = 1'b0;
    marker_kind = KIND_FENCE_DONE;
    if ((!queue_empty || command_push) && !error && !input_flush && stage_free) begin
      if (head_drop) begin
        pick_pop = 1'b1;
        if (head_opcode == OP_FENCE) begin
          pick_valid = 1'b1;
          pick_step = STEP_FENCE_FLUSHED;
        end
      end else if (implied_used == '0) begin
        case (head_opcode)
          OP_FLUSH: begin
            if (settled && lane_ok) begin
              marker_send = 1'b1;
              marker_kind = KIND_FLUSH_DONE;
              pick_pop = 1'b1;
            end
          end
          OP_FENCE: begin
            if (settled && lane_ok) begin
              marker_send = 1'b1;
              marker_kind = KIND_FENCE_DONE;
              pick_pop = 1'b1;
            end
          end
          OP_ASSIGN: begin
            if (head_step || !head_command[27] || settled) begin
              pick_valid = 1'b1;
              pick_step = STEP_ASSIGN;
              pick_pop = head_step || !head_command[26];
              pick_next_step = !head_step && head_command[26];
            end
          end
          OP_UNASSIGN: begin
            if (settled) begin
              pick_valid = 1'b1;
              pick_step = STEP_CLEAR;
              pick_pop = 1'b1;
            end
          end
          OP_PROPAGATE: begin
            pick_valid = 1'b1;
            pick_step = STEP_PROPAGATE;
            pick_pop = 1'b1;
          end
          default: begin
          end
        endcase
      end
    end
  end

  assign command_pop = pick_pop;
  assign stage_free = !stage_valid || stage_fire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      head_step <= 1'b0;
      clearing <= 1'b0;
      marker_sent <= 1'b0;
    end else begin
      if (stage_free) begin
        stage_valid <= pick_valid;
      end
      if (pick_valid || marker_send) begin
        clearing <= pick_valid && pick_step == STEP_CLEAR;
      end
      marker_sent <= marker_send;
      if (pick_pop) begin
        head_step <= 1'b0;
      end else if (pick_next_step) begin
        head_step <= 1'b1;
      end
    end
  end

  // stage fields
  logic stage_enable;
  logic stage_clock;

  assign stage_enable = pick_valid;

  bcp_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (stage_enable),
    .test_enable (scan_en),
    .gclk        (stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_step <= pick_step;
    stage_literal <= pick_literal;
    stage_tag <= head_command[15:0];
    stage_second_valid <= pick_step == STEP_CLEAR && head_command[26];
    stage_second <= head_command[20:11];
    address_q <= ADDRESS_BITS'(predecode(pick_literal[9:0]));
  end

  // second stage
  logic stage_walk;
  logic stage_lane;
  logic stage_bank_full;
  logic literal_true;

  assign literal_true = table_assigned && table_value != stage_literal[10];
  assign stage_walk = stage_step == STEP_ASSIGN || stage_step == STEP_PROPAGATE;
  assign stage_lane = stage_step != STEP_CLEAR && stage_step != STEP_PROPAGATE;
  assign stage_bank_full = literal_full[stage_literal[1:0]];
  assign stage_fire = stage_valid && implied_used == '0 && !(stage_walk && stage_bank_full) && !(stage_lane && !lane_ok);

  assign table_attempt = stage_fire && stage_step == STEP_ASSIGN;
  assign table_write = (stage_fire && stage_step == STEP_ASSIGN && !table_assigned) || (stage_fire && stage_step == STEP_CLEAR);
  assign table_clear = stage_step == STEP_CLEAR;
  assign table_variable = stage_literal[9:0];
  assign table_new_value = !stage_literal[10];
  assign table_second_clear = stage_fire && stage_step == STEP_CLEAR && stage_second_valid;
  assign table_second_variable = stage_second;
  assign flush_done = marker_send && marker_kind == KIND_FLUSH_DONE;
  assign propagate_bad = stage_fire && stage_step == STEP_PROPAGATE && !literal_true;

  // walker dispatch: implied literals first, then the command stage
  logic stage_push;

  assign stage_push = stage_fire && ((stage_step == STEP_ASSIGN && !table_assigned) || (stage_step == STEP_PROPAGATE && literal_true));
  assign implied_pop = implied_used != '0 && !flush_active && !input_flush && !error
                       && !(first_live && literal_full[first_bank]);

  always_comb begin
    literal_push = '0;
    literal_head = {stage_literal[9:2], !stage_literal[10]};
    if (implied_pop) begin
      literal_push[first_bank] = first_live;
      literal_head = first_head;
    end else if (stage_push) begin
      literal_push[stage_literal[1:0]] = 1'b1;
    end
    literal_row = head_row(literal_head);
    literal_field = head_field(literal_head);
  end

  // lanes
  logic [4:0]       next_lane_valid;
  logic [4:0][31:0] next_lane_data;
  logic [2:0]       dropped_now;
  logic             error_sent;

  always_comb begin
    logic error_taken;
    next_lane_valid = '0;
    next_lane_data = '0;
    dropped_now = '0;
    error_taken = error_sent;

    if (stage_fire) begin
      case (stage_step)
        STEP_ASSIGN: begin
          if (table_assigned && table_value == stage_literal[10]) begin
            next_lane_valid[0] = 1'b1;
            next_lane_data[0] = {KIND_CONFLICT, 1'b1, 17'd0, stage_literal};
          end
        end
        STEP_FENCE_FLUSHED: begin
          next_lane_valid[0] = 1'b1;
          next_lane_data[0] = {KIND_FENCE_FLUSHED, 13'd0, stage_tag};
        end
        default: begin
        end
      endcase
    end

    // a fence or flush picked on a settled engine sends its marker from the first stage, as the second is empty
    if (marker_send) begin
      next_lane_valid[0] = 1'b1;
      next_lane_data[0] = {marker_kind, 13'd0, head_command[15:0]};
    end

    for (int walker = 0; walker < 4; walker++) begin
      if (event_valid[walker]) begin
        case (walker_event[walker].kind)
          EVENT_IMPLY: begin
            if (imply_written[walker]) begin
              next_lane_valid[walker + 1] = 1'b1;
              next_lane_data[walker + 1] = {(push_want[walker] && !push_take[walker]) ? KIND_DEFERRED : KIND_IMPLIED,
                                            8'd0, walker_event[walker].clause, walker_event[walker].literal};
            end
            if (imply_conflict[walker]) begin
              next_lane_valid[walker + 1] = 1'b1;
              next_lane_data[walker + 1] = {KIND_CONFLICT, 8'd0, walker_event[walker].clause, walker_event[walker].literal};
            end
            if (imply_dropped[walker]) begin
              dropped_now = dropped_now + 3'd1;
            end
          end
          EVENT_CONFLICT: begin
            next_lane_valid[walker + 1] = 1'b1;
            next_lane_data[walker + 1] = {KIND_CONFLICT, 8'd0, walker_event[walker].clause, walker_event[walker].literal};
          end
          default: begin
            if (!error_taken) begin
              error_taken = 1'b1;
              next_lane_valid[walker + 1] = 1'b1;
              next_lane_data[walker + 1] = {KIND_ERROR, 23'd0, walker_event[walker].bank, ERROR_NO_ENTRY};
            end
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_valid <= '0;
      error_sent <= 1'b0;
      error <= 1'b0;
      dropped_count <= '0;
    end else begin
      lane_valid <= next_lane_valid;
      dropped_count <= dropped_now;
      for (int walker = 0; walker < 4; walker++) begin
        if (event_valid[walker] && walker_event[walker].kind == EVENT_ERROR) begin
          error_sent <= 1'b1;
          error <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_data <= next_lane_data;
  end

  // counters from the registered lanes
  always_comb begin
    implied_count = '0;
    conflict_count = '0;
    deferred_count = '0;
    for (int lane = 0; lane < 5; lane++) begin
      if (lane_valid[lane]) begin
        if (lane_data[lane][31:29] == KIND_IMPLIED || lane_data[lane][31:29] == KIND_DEFERRED) begin
          implied_count = implied_count + 3'd1;
        end
        if (lane_data[lane][31:29] == KIND_DEFERRED) begin
          deferred_count = deferred_count + 3'd1;
        end
        if (lane_data[lane][31:29] == KIND_CONFLICT) begin
          conflict_count = conflict_count + 3'd1;
        end
      end
    end
  end

  assign idle = implied_used == '0 && !stage_valid && !marker_send && lane_valid == '0;

endmodule
