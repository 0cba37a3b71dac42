`ifdef BCP_CARRY_CHECK

package bcp_carry_pkg;

  longint head_cycles [4];
  longint carried_cycles [4];
  longint carried_decisions [4];
  longint decisions [4];
  longint mismatches [4];
  longint walker_reserved [4];

endpackage

module bcp_carry_check
  import bcp_pkg::*;
  import bcp_carry_pkg::*;
#(
  parameter int BANK = 0
) (
  input logic            clk,
  input logic            rst_n,
  input logic [1:0]      queue_count,
  input insert_request_t head_insert,
  input logic [1:0]      head_source,
  input logic            start_insert,
  input logic            handback_now,
  input logic            slot_handback [VISITS],
  input logic [8:0]      slot_location [VISITS]
);

  longint cycle = 0;

  // the walker's slot select of release 1.2, for the insert at the head of the queue
  logic [8:0] select_slot;
  logic       select_reserved;

  assign select_slot = (head_source == 2'(BANK) && slot_handback[head_insert.tag]) ? slot_location[head_insert.tag] : '0;
  assign select_reserved = select_slot != '0;

  // Sampled at the falling edge, so that registers behind clock gates have settled. The count matches the
  // bench's own cycle count, which steps at the rising edge before.
  always @(negedge clk) begin
    cycle++;
    if (rst_n === 1'b1) begin

      // every cycle with an insert at the head, from any walker
      if (queue_count != 2'd0) begin
        head_cycles[BANK]++;
        if (head_insert.reserve_slot != '0)
          carried_cycles[BANK]++;
        if (head_insert.reserved !== select_reserved || head_insert.reserve_slot !== select_slot) begin
          mismatches[BANK]++;
          $error("carry check: bank %0d, tag %0d from walker %0d, cycle %0d: carried reserved %b slot %0d, walker select reserved %b slot %0d",
                 BANK, head_insert.tag, head_source, cycle, head_insert.reserved, head_insert.reserve_slot,
                 select_reserved, select_slot);
        end
      end

      // the bank reads the slot only where it decides the head insert
      if (start_insert || handback_now) begin
        decisions[BANK]++;
        if (head_insert.reserved) begin
          carried_decisions[BANK]++;
          walker_reserved[head_source]++;
        end
        if (queue_count == 2'd0) begin
          mismatches[BANK]++;
          $error("carry check: bank %0d, cycle %0d: insert decided with an empty queue", BANK, cycle);
        end
      end
    end
  end

endmodule

module bcp_carry_summary
  import bcp_carry_pkg::*;
();

  final begin
    longint heads;
    longint carried;
    longint used;
    longint decided;
    longint wrong;
    heads = 0;
    carried = 0;
    used = 0;
    decided = 0;
    wrong = 0;
    for (int bank = 0; bank < 4; bank++) begin
      heads += head_cycles[bank];
      carried += carried_cycles[bank];
      used += carried_decisions[bank];
      decided += decisions[bank];
      wrong += mismatches[bank];
    end
    $display("carry check: %0d head cycles compared, %0d with a carried slot (banks %0d %0d %0d %0d), %0d of %0d decisions on a carried slot (walkers %0d %0d %0d %0d), %0d mismatches",
             heads, carried, carried_cycles[0], carried_cycles[1], carried_cycles[2], carried_cycles[3], used, decided,
             walker_reserved[0], walker_reserved[1], walker_reserved[2], walker_reserved[3], wrong);

    // Final blocks print after the bench's own last line, so a failure here becomes the line that the bench
    // targets judge. A run given +carry_every_walker fails unless every walker sent a reserved insert.
    if ($test$plusargs("carry_every_walker"))
      for (int walker = 0; walker < 4; walker++)
        if (walker_reserved[walker] == 0)
          $display("BENCH FAIL: carry check: walker %0d sent no reserved insert", walker);
  end

endmodule

`define BCP_CARRY_BIND(bank) \
  bind bcp_engine bcp_carry_check #(.BANK(bank)) u_carry_check_``bank ( \
    .clk           (clk), \
    .rst_n         (g_bank[bank].u_watch_bank.rst_n), \
    .queue_count   (g_bank[bank].u_watch_bank.queue_count), \
    .head_insert   (g_bank[bank].u_watch_bank.head_insert), \
    .head_source   (g_bank[bank].u_watch_bank.head_source), \
    .start_insert  (g_bank[bank].u_watch_bank.start_insert), \
    .handback_now  (g_bank[bank].u_watch_bank.handback_now), \
    .slot_handback (g_bank[bank].u_walker.slot_handback), \
    .slot_location (g_bank[bank].u_walker.slot_location) \
  );

`BCP_CARRY_BIND(0)
`BCP_CARRY_BIND(1)
`BCP_CARRY_BIND(2)
`BCP_CARRY_BIND(3)

bind bcp_engine bcp_carry_summary u_carry_summary ();

`undef BCP_CARRY_BIND

`endif
