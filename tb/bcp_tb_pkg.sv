package bcp_tb_pkg;

  localparam int ROWS = 256;
  localparam int MAX_VARS = 1024;
  localparam int MAX_CLAUSES = 1024;
  localparam int RESERVE = 72;

  // the images under tests/cases/bench are made for this NUM_VARS (make cases)
  localparam int IMAGE_VARS = 640;

  // lane kinds
  localparam bit [2:0] K_EMPTY = 3'd0;
  localparam bit [2:0] K_IMPLIED = 3'd1;
  localparam bit [2:0] K_DEFERRED = 3'd2;
  localparam bit [2:0] K_CONFLICT = 3'd3;
  localparam bit [2:0] K_FENCE_DONE = 3'd4;
  localparam bit [2:0] K_FENCE_FLUSHED = 3'd5;
  localparam bit [2:0] K_FLUSH_DONE = 3'd6;
  localparam bit [2:0] K_ERROR = 3'd7;

  // opcodes
  localparam bit [3:0] OP_ASSIGN = 4'd1;
  localparam bit [3:0] OP_UNASSIGN = 4'd2;
  localparam bit [3:0] OP_PROPAGATE = 4'd3;
  localparam bit [3:0] OP_FLUSH = 4'd4;
  localparam bit [3:0] OP_FENCE = 4'd5;

  // registers
  localparam bit [11:0] A_CTRL = 12'h000;
  localparam bit [11:0] A_STATUS = 12'h004;
  localparam bit [11:0] A_CONFIG = 12'h008;
  localparam bit [11:0] A_VISITS = 12'h010;
  localparam bit [11:0] A_SKIPS = 12'h014;
  localparam bit [11:0] A_RELINKS = 12'h018;
  localparam bit [11:0] A_IMPLIED = 12'h01C;
  localparam bit [11:0] A_CONFLICTS = 12'h020;
  localparam bit [11:0] A_DROPPED = 12'h024;
  localparam bit [11:0] A_DEFERRED = 12'h028;
  localparam bit [11:0] A_HANDBACKS = 12'h02C;
  localparam bit [11:0] A_COMMANDS = 12'h030;
  localparam bit [11:0] A_BAD_COMMANDS = 12'h034;
  localparam bit [11:0] A_BUSY_CYCLES = 12'h038;
  localparam bit [11:0] A_BANK_VISITS0 = 12'h040;
  localparam bit [11:0] A_BANK_FREE0 = 12'h050;

  localparam int ST_LOAD = 0;
  localparam int ST_RUNNING = 1;
  localparam int ST_QUIESCENT = 2;
  localparam int ST_ERROR = 3;
  localparam int ST_CAPACITY_LOW = 4;
  localparam int ST_LOAD_ERROR = 5;

  bit bench_failed = 0;
  string bench_case = "";

  function automatic void bench_fail(string msg);
    if (!bench_failed && bench_case != "")
      $display("BENCH FAIL: %s: %s", bench_case, msg);
    else if (!bench_failed)
      $display("BENCH FAIL: %s", msg);
    bench_failed = 1;
    $finish;
  endfunction

  // literals and fields

  function automatic int v(int bank, int k);
    return 4 * k + bank;
  endfunction

  function automatic bit [10:0] pos(int var_index);
    return {1'b0, 10'(var_index)};
  endfunction

  function automatic bit [10:0] neg(int var_index);
    return {1'b1, 10'(var_index)};
  endfunction

  function automatic bit [10:0] negate(bit [10:0] literal);
    return literal ^ 11'h400;
  endfunction

  function automatic string lit_name(bit [10:0] literal);
    return $sformatf("%s%0d", literal[10] ? "-" : "+", literal[9:0]);
  endfunction

  function automatic string ptr_name(int pointer);
    return $sformatf("%0d.%0d", pointer >> 8, pointer & 255);
  endfunction

  // commands

  function automatic bit [31:0] cmd_assign(bit [10:0] a, bit new_level = 0, bit b_valid = 0, bit [10:0] b = 0);
    return {OP_ASSIGN, new_level, b_valid, 4'd0, b_valid ? b : 11'd0, a};
  endfunction

  function automatic bit [31:0] cmd_unassign(int var_a, bit b_valid = 0, int var_b = 0);
    return {OP_UNASSIGN, 1'b0, b_valid, 4'd0, b_valid ? {1'b0, 10'(var_b)} : 11'd0, {1'b0, 10'(var_a)}};
  endfunction

  function automatic bit [31:0] cmd_propagate(bit [10:0] literal);
    return {OP_PROPAGATE, 17'd0, literal};
  endfunction

  function automatic bit [31:0] cmd_flush(bit [15:0] tag);
    return {OP_FLUSH, 12'd0, tag};
  endfunction

  function automatic bit [31:0] cmd_fence(bit [15:0] tag);
    return {OP_FENCE, 12'd0, tag};
  endfunction

  function automatic string cmd_name(bit [31:0] word);
    case (word[31:28])
      OP_ASSIGN: return $sformatf("ASSIGN %s%s%s", lit_name(word[10:0]),
                                  word[26] ? {" ", lit_name(word[21:11])} : "", word[27] ? " new-level" : "");
      OP_UNASSIGN: return $sformatf("UNASSIGN %0d%s", word[9:0], word[26] ? $sformatf(" %0d", word[20:11]) : "");
      OP_PROPAGATE: return $sformatf("PROPAGATE %s", lit_name(word[10:0]));
      OP_FLUSH: return $sformatf("FLUSH tag %0d", word[15:0]);
      OP_FENCE: return $sformatf("FENCE tag %0d", word[15:0]);
      default: return $sformatf("opcode %0d", word[31:28]);
    endcase
  endfunction

  function automatic string lane_name(bit [31:0] lane);
    case (lane[31:29])
      K_EMPTY: return "EMPTY";
      K_IMPLIED: return $sformatf("IMPLIED %s by %s", lit_name(lane[10:0]), ptr_name(lane[20:11]));
      K_DEFERRED: return $sformatf("DEFERRED %s by %s", lit_name(lane[10:0]), ptr_name(lane[20:11]));
      K_CONFLICT: return $sformatf("CONFLICT %s by %s%s", lit_name(lane[10:0]), ptr_name(lane[20:11]),
                                   lane[28] ? " no-reason" : "");
      K_FENCE_DONE: return $sformatf("FENCE_DONE %0d", lane[15:0]);
      K_FENCE_FLUSHED: return $sformatf("FENCE_FLUSHED %0d", lane[15:0]);
      K_FLUSH_DONE: return $sformatf("FLUSH_DONE %0d", lane[15:0]);
      default: return $sformatf("ERROR code %0d bank %0d", lane[3:0], lane[5:4]);
    endcase
  endfunction

  typedef struct {
    bit [31:0] word;
    int gap;
  } command_t;

  typedef struct {
    bit [11:0] addr;
    bit [127:0] data;
    int gap;
  } load_beat_t;

  // expected marker of a FENCE or a FLUSH that was sent
  typedef struct {
    bit is_flush;
    bit [15:0] tag;
    longint seq;
    bit flushable;
    bit must_flush;
  } marker_t;

  typedef struct {
    bit write;
    bit [11:0] addr;
    bit [31:0] data;
    int id;
  } apb_request_t;

  typedef struct {
    bit [10:0] literal;
    longint seq;
    bit expect_conflict;
    bit got_conflict;
  } pending_assign_t;

  typedef struct {
    int var_index;
    longint marker_seq;
  } pending_unassign_t;

endpackage
