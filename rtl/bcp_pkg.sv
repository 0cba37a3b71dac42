package bcp_pkg;

  // visits in flight per walker
  localparam int VISITS = 8;
  localparam int TAG_BITS = $clog2(VISITS);

  // hand-back queue: every insert in flight can come back at most once while the queue is not empty
  localparam int HANDBACK_DEPTH = 4 * VISITS;

  // lane kinds
  localparam logic [2:0] KIND_IMPLIED = 3'd1;
  localparam logic [2:0] KIND_DEFERRED = 3'd2;
  localparam logic [2:0] KIND_CONFLICT = 3'd3;
  localparam logic [2:0] KIND_FENCE_DONE = 3'd4;
  localparam logic [2:0] KIND_FENCE_FLUSHED = 3'd5;
  localparam logic [2:0] KIND_FLUSH_DONE = 3'd6;
  localparam logic [2:0] KIND_ERROR = 3'd7;

  localparam logic [3:0] ERROR_NO_ENTRY = 4'd1;

  // decision opcodes
  localparam logic [3:0] OP_ASSIGN = 4'd1;
  localparam logic [3:0] OP_UNASSIGN = 4'd2;
  localparam logic [3:0] OP_PROPAGATE = 4'd3;
  localparam logic [3:0] OP_FLUSH = 4'd4;
  localparam logic [3:0] OP_FENCE = 4'd5;

  // walker events
  localparam logic [1:0] EVENT_IMPLY = 2'd0;
  localparam logic [1:0] EVENT_CONFLICT = 2'd1;
  localparam logic [1:0] EVENT_ERROR = 2'd2;

  // clause bank requests
  localparam logic [1:0] CLAUSE_FETCH = 2'd0;
  localparam logic [1:0] CLAUSE_SWAP = 2'd1;
  localparam logic [1:0] CLAUSE_UNLOCK = 2'd2;

  // insert outcomes
  localparam logic [1:0] INSERT_COMMITTED = 2'd0;
  localparam logic [1:0] INSERT_HANDED_BACK = 2'd1;
  localparam logic [1:0] INSERT_NO_SPACE = 2'd2;

  // operations of a walker on its own watch bank
  localparam logic [1:0] LOCAL_UNLINK_HEAD = 2'd0;
  localparam logic [1:0] LOCAL_UNLINK_ENTRY = 2'd1;
  localparam logic [1:0] LOCAL_KEEP = 2'd2;
  localparam logic [1:0] LOCAL_RELEASE = 2'd3;

  // clause row as carried to the walkers: eleven slots and the length
  localparam int ROW_BITS = 125;

  typedef struct packed {
    logic [1:0]          kind;
    logic [1:0]          bank;
    logic [7:0]          row;
    logic [TAG_BITS-1:0] tag;
    logic                watch;
    logic [3:0]          candidate;
  } clause_request_t;

  typedef struct packed {
    logic [1:0]          bank;
    logic [8:0]          head;
    logic [7:0]          head_row;
    logic [2:0]          head_field;
    logic [10:0]         blocker;
    logic [9:0]          clause;
    logic [TAG_BITS-1:0] tag;
    logic                reserved;
    logic [8:0]          reserve_slot;
  } insert_request_t;

  typedef struct packed {
    logic [1:0] kind;
    logic [8:0] head;
    logic [7:0] row;
    logic [2:0] field;
    logic [8:0] next;
    logic [8:0] free_slot;
    logic [10:0] blocker;
    logic [9:0] clause;
  } local_op_t;

  typedef struct packed {
    logic [8:0]  head;
    logic [10:0] blocker;
    logic [9:0]  clause;
    logic [8:0]  slot;
  } handback_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [10:0] literal;
    logic [9:0]  clause;
    logic [1:0]  bank;
  } walker_event_t;

  // head index of a literal within its bank
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [8:0] head_index(input logic [10:0] literal);
    head_index = {literal[9:2], literal[10]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // seven heads to a row: index / 7 by multiplication, exact below 512
  function automatic logic [7:0] head_row(input logic [8:0] index);
    logic [18:0] product;
    product = 19'(index) * 19'd293;
    head_row = 8'(product >> 11);
  endfunction

  function automatic logic [2:0] head_field(input logic [8:0] index);
    logic [8:0] base;
    base = 9'(head_row(index)) * 9'd7;
    head_field = 3'(index - base);
  endfunction

  // lowest set bit of 256 in two levels of sixteen, with the two free bits of that row
  typedef struct packed {
    logic       found;
    logic [7:0] index;
    logic [1:0] bits;
  } first_row_t;

  function automatic logic [15:0] lowest_one(input logic [15:0] bits);
    logic [15:0] below;
    below[0] = 1'b0;
    for (int index = 1; index < 16; index++) begin
      below[index] = below[index - 1] || bits[index - 1];
    end
    lowest_one = bits & ~below;
  endfunction

  function automatic first_row_t first_row(input logic [255:0] any, input logic [511:0] bits);
    logic [15:0] group_any;
    logic [15:0] group_first;
    logic [15:0] group_rows;
    logic [31:0] group_bits;
    logic [15:0] row_first;
    group_any = '0;
    for (int group = 0; group < 16; group++) begin
      group_any[group] = |any[16*group +: 16];
    end
    group_first = lowest_one(group_any);

    // the rows and free bits of the first group, then the first row within it
    group_rows = '0;
    group_bits = '0;
    first_row.index = '0;
    for (int group = 0; group < 16; group++) begin
      if (group_first[group]) begin
        group_rows = group_rows | any[16*group +: 16];
        group_bits = group_bits | bits[32*group +: 32];
        first_row.index[7:4] = first_row.index[7:4] | 4'(group);
      end
    end
    row_first = lowest_one(group_rows);
    first_row.found = |group_any;
    first_row.bits = '0;
    for (int row = 0; row < 16; row++) begin
      if (row_first[row]) begin
        first_row.index[3:0] = first_row.index[3:0] | 4'(row);
        first_row.bits = first_row.bits | group_bits[2*row +: 2];
      end
    end
  endfunction

  // table address as two one-hot halves
  function automatic logic [63:0] predecode(input logic [9:0] variable);
    logic [31:0] high;
    logic [31:0] low;
    high = 32'd1 << variable[9:5];
    low = 32'd1 << variable[4:0];
    predecode = {high, low};
  endfunction

endpackage
