`ifdef BCP_QUEUE_DEPTH

package bcp_queue_depth_pkg;

  int most_entries [4];
  int most_stored [4];
  longint writes [4];
  longint reads [4];
  longint forwards [4];

endpackage

module bcp_queue_depth
  import bcp_pkg::*;
  import bcp_queue_depth_pkg::*;
#(
  parameter int WALKER = 0
) (
  input logic                            clk,
  input logic                            rst_n,
  input logic [$clog2(HANDBACK_DEPTH):0] count,
  input logic [$clog2(HANDBACK_DEPTH):0] stored_count,
  input logic                            write_issue,
  input logic                            read_issue,
  input logic                            forward
);

  always @(negedge clk) begin
    if (rst_n === 1'b1) begin
      if (int'(count) > most_entries[WALKER])
        most_entries[WALKER] = int'(count);
      if (int'(stored_count) > most_stored[WALKER])
        most_stored[WALKER] = int'(stored_count);
      writes[WALKER] += write_issue;
      reads[WALKER] += read_issue;
      forwards[WALKER] += forward;
    end
  end

endmodule

module bcp_queue_depth_summary
  import bcp_queue_depth_pkg::*;
();

  // Printed after the bench's last line, so a run given +queue_depth_min=N fails when a walker's queue
  // never held N entries, rather than pass with the queue SRAM left idle.
  final begin
    int least;
    $display("queue depth: most entries %0d %0d %0d %0d, most in sram %0d %0d %0d %0d, sram writes %0d %0d %0d %0d, reads %0d %0d %0d %0d, forwards %0d %0d %0d %0d",
             most_entries[0], most_entries[1], most_entries[2], most_entries[3],
             most_stored[0], most_stored[1], most_stored[2], most_stored[3],
             writes[0], writes[1], writes[2], writes[3], reads[0], reads[1], reads[2], reads[3],
             forwards[0], forwards[1], forwards[2], forwards[3]);
    if ($value$plusargs("queue_depth_min=%d", least))
      for (int walker = 0; walker < 4; walker++)
        if (most_entries[walker] < least)
          $display("BENCH FAIL: queue depth: walker %0d held at most %0d hand-backs, below %0d",
                   walker, most_entries[walker], least);
  end

endmodule

`define BCP_QUEUE_DEPTH_BIND(walker) \
  bind bcp_engine bcp_queue_depth #(.WALKER(walker)) u_queue_depth_``walker ( \
    .clk          (clk), \
    .rst_n        (g_bank[walker].u_walker.u_handback_queue.rst_n), \
    .count        (g_bank[walker].u_walker.u_handback_queue.count), \
    .stored_count (g_bank[walker].u_walker.u_handback_queue.stored_count), \
    .write_issue  (g_bank[walker].u_walker.u_handback_queue.write_issue), \
    .read_issue   (g_bank[walker].u_walker.u_handback_queue.read_issue), \
    .forward      (g_bank[walker].u_walker.u_handback_queue.forward) \
  );

`BCP_QUEUE_DEPTH_BIND(0)
`BCP_QUEUE_DEPTH_BIND(1)
`BCP_QUEUE_DEPTH_BIND(2)
`BCP_QUEUE_DEPTH_BIND(3)

bind bcp_engine bcp_queue_depth_summary u_queue_depth_summary ();

`undef BCP_QUEUE_DEPTH_BIND

`endif
