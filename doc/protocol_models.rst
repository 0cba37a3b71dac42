Protocol models
===============

Two Murphi models check the relink protocol before the walker RTL is written. ``model/murphi/relink.m`` holds the messages of relink and clause fetch between walkers, clause banks and watch banks. ``model/murphi/pipeline.m`` holds one walker and its watch bank cycle by cycle, with the tables that make the bank's read-modify-writes atomic. Both are checked with rumur, whose C output is compiled with ``gcc -O2 -mcx16`` and run on three threads.

============================ =========================================================
Target                       Action
============================ =========================================================
``make model``               builds and checks the message model in both configurations and the pipeline model in ``build/model``; fails if rumur is missing, a property fails or a run passes 300 s
``make model-faults``        builds every planted fault and expects each run to fail with its own message
============================ =========================================================

Neither target runs in CI, and neither installs anything (the Debian package is ``rumur``).

Message model
-------------

Contents
~~~~~~~~

The model has two banks, each with a walker, a watch bank and a clause bank, and a controller that follows the specification's command rules.

============== ======================================================================
Unit           State
============== ======================================================================
trail          implied literals (dispatched first) and one queued command (ASSIGN with or without the new-level bit, FENCE)
walker         input literal, walk position (literal, last kept entry, current entry), one visit, hand-back queue with one place a source bank
clause bank    clause rows, the clause lock and its owner
watch bank     list heads, three entry slots (free, linked, reserved, placing), head-read record, the answered insert that it is still linking
crossbars      one fetch and one swap a walker, one insert and one response a source and target, one credit a source and target
controller     ASSIGN, FENCE, FLUSH after a conflict lane, UNASSIGN of every variable once quiescent, core reset after the error stop
============== ======================================================================

There are three variables (six literals, bank ``variable mod 2``) and two clauses, (v0, v1, v2) in bank 0 and (not v1, not v0, not v2) in bank 1, loaded with slots 0 and 1 watched. A watch bank answers an insert when it takes it. It takes a free slot, marks it placing and answers committed, and a later rule links the entry at the head of the list. The source walker retires the visit on the answer. Until the link, the bank takes no other insert, its walker reads no list head, and the engine is not quiescent.

Both watches of each clause start in different banks, both candidates are in bank 0, and bank 0 has three entry slots for up to four watches. Two walkers can therefore fetch one clause, two relinks can meet in one bank, an insert can meet a walk of its literal, and a bank can run out of entries. A walker or clause bank that receives a row, a response or a swap that its state does not expect stops the run with an error.

A walker tests the candidates of a row in order and inserts into the first one that is not false. With clauses of three literals, a hand-back visit's only candidate is the literal that its watch has just left, which is still false, so no hand-back visit moves in this configuration. The constant ``WITHIN`` selects a second configuration, run as ``relink_within``, for the move of a hand-back within its bank: clause 0 alone, as (v0, v1, v2, not v2), in banks of two entry slots. Its second candidate, not v2, is true once v2 is false, so the hand-back of a watch moved into list(4) of bank 0 can move on to list(5) of the same bank, and it finds the bank's only other entry in use. An insert from a hand-back visit into its own bank brings the visit's reserved slot, which the watch bank links or hands back again without a take, and the visit frees nothing when it ends.

Properties
~~~~~~~~~~

================================================ =====================================================================
Property                                         Form
================================================ =====================================================================
lists are well formed                            every list ends, holds only linked entries and holds every linked entry once
ownership                                        every watch is in exactly one list, insert message, hand-back or insert being linked
reserved entries                                 every reserved entry belongs to exactly one hand-back
move within the bank                             a hand-back visit's insert into its own bank is never answered with no space (an assertion)
data                                             a clause with no visit, insert, swap or hand-back in flight has each watch in the list of its row slot, with a blocker from its row
walk order                                       the last kept entry points at the current entry (or the head does)
propagation at a fence                           a FENCE is answered only when quiescent, and then every clause is satisfied or has two watched literals that are not false
no deadlock                                      rumur's stuttering check
no livelock                                      from every state the engine can return to quiescence or the error stop
================================================ =====================================================================

The fence property checks rules 3 and 4 of the plan from the outside: a watch that is linked after its list was read, and never visited, leaves a unit clause behind at the fence.

Size and run time
~~~~~~~~~~~~~~~~~

4,916,352 states and 12,734,832 rules in 143 s on three threads, with the answer at the insert's acceptance, and in 166 s in the ``make model`` run with the hand-back's move within its bank, which leaves this configuration's states as they were. The configuration ``relink_within`` has 379,536 states and 905,384 rules, checked in 7 s by the same run. Clause 0 with four literals and clause 1 beside it in banks of three entries passed 31 million states in 600 s without ending, which is why the move within the bank is checked in a configuration of its own. The model with the answer at the link had 3,830,784 states (103 s), and a queue of two commands then gave 8,048,352 states in 237 s, which leaves too little margin, so the model keeps one.

Pipeline model
--------------

Contents
~~~~~~~~

One rule is one clock cycle. The bank has one single-port SRAM with a head row holding two lists (0 and 1) and two entry rows of two slots. List 0 starts with watch 1 in slot 1 and watch 2 in slot 3, so both entry rows are half full, and list 1 is empty. List 0 is dispatched at the start and list 1 at a cycle the model chooses. Two inserts arrive from the relink crossbar at any cycles, each into either list. The walker holds two visits in flight, and each visit finishes at any cycle after its entry read, either staying or leaving. A hand-back visit of list 0 can also move to list 1 while list 1 is not yet dispatched, which is the only time its literal can be a candidate. That move is an insert into the own bank with the visit's reserved slot, and the visit retires once the bank has decided it. In any cycle the model can keep every insert off the port, as the walk read and the walker's operations do in the RTL, so a walk's head read can come before an insert that waits.

============================= ==================================================================
Element                       Behaviour in the model
============================= ==================================================================
port                          one access a cycle, in the order retirement, inserts, walker operations, hand-backs, chase, head read
read                          data registered two cycles after the read
pending-row table             a row read for a read-modify-write is pending until its write; other readers and writers of that row wait
half-filled row register      an entry whose row partner is free is written whole without a read; a live partner makes the insert read the row first
forwarding                    every row write updates the walker's copies of that row (the last kept entry's row)
insert                        decided at the port win: handed back from the head-read record without a port cycle, or started with the head read. The entry is taken at the decision, or is the reserved slot that a hand-back visit's move brings. Then entry write (next pointer from the head read) and head write. An insert that read its entry row holds that row's pending mark until its own entry write
retirement                    in list order, one visit a cycle; a hand-back visit that moved within the bank frees nothing
list end                      once its chase, its own visits and its operations are done, so a hand-back visit of an earlier list can still be in flight when the next head is read
unlink                        one write of the last kept entry's row, or a head read-modify-write when nothing was kept
KEEP insert                   head read, entry write, head write, never handed back
walker operations             unlinks and KEEP inserts, applied one at a time in retirement order
============================= ==================================================================

Properties
~~~~~~~~~~

===================================== ================================================================
Property                              Form
===================================== ================================================================
no lost read-modify-write (R1)        every watch in a list is reachable exactly once; a handed-back watch is in no list and in exactly one hand-back (a visit that has moved it on does not count); a watch that left or has not arrived is reachable from no list
lists are well formed                 every list ends and reaches only live entries, each once
list-order retirement (R2)            an assertion on the order of retirement
hand-back rule (R3, KEEP)             once the bank has drained, every watch in a walked list was visited
capacity                              no insert finds every entry in use (an assertion); four watches in four slots leave no room for a move that takes a second entry
no deadlock                           from every state the bank can drain (every insert placed, both lists walked, nothing queued)
===================================== ================================================================

The drain property is rumur's ``liveness``: from every reachable state some sequence of cycles reaches a drained bank. Inputs and visit outcomes are free choices of that sequence, so no fairness assumption is needed, and a failure means a state from which no choice drains the bank.

Size and run time
~~~~~~~~~~~~~~~~~

40,097 states and 138,883 rules in 4 s (``make model``). Every property holds. The model before the move within the bank, with the decision at the head write, had 19,187 states.

The drain failure
~~~~~~~~~~~~~~~~~

The first version of the model failed the drain property. rumur reports the path to a state from which the bank cannot drain. Worked cycle by cycle from the end of that path, with no more inputs possible (both inserts have arrived):

=========== ====================================================================================
Cycle       Step
=========== ====================================================================================
1 to 3      The walk reads the head of list 0, and the chase gets slot 1.
4, 5        Watch 1 (slot 1) and watch 2 (slot 3) are visited. The insert of watch 3 into list 1 arrives.
6           The insert reads the head row, which is pending from then on.
7           Watch 2 finishes and leaves. The insert takes slot 2, whose partner slot 1 is live, so it must read row 1.
8           Watch 1 stays and retires as the last kept entry. The insert reads row 1 (pending). The insert of watch 4 into list 1 arrives and waits for the head row.
9           Watch 2 retires, and its unlink, a write of row 1, waits for row 1.
10, 11      The first insert writes row 1 and then the head row, and both marks are cleared.
12, 13      The second insert reads the head row and takes slot 4, whose partner slot 3 is still live. In cycle 13 the unlink writes row 1 and frees slot 3.
14          The second insert reads row 2, which is pending from then on.
15 onwards  The entry write finds slot 3 free, treats the write as one without a read, and waits for row 2's pending mark, which is its own.
=========== ====================================================================================

The model re-derived the insert's path at the entry write from the partner's state at that time, and the partner had been freed in between. The insert still held the row's pending mark, so it waited on itself. A pending-row table releases an entry at the write of the access that set it, so the fault was in the model and not in the pipeline. The insert now records at allocation whether it read the row, and its entry write waits on the pending mark only when it did not. The old guard is kept as planted fault 6, which the drain property still catches with the entry taken at the port win (38,062 states).

The RTL has no such state. Its watch bank runs every insert, KEEP insert and unlink as one uninterrupted burst of the port, so no other access can free a partner half between an insert's row read and its entry write.

What the models leave out
-------------------------

- The message model has one visit in flight a walker, and no space stops the engine at once. Retry on the next candidate is not modelled, and in the configuration ``relink_within`` the first candidate that is not false is the only one tried.
- A walker of the message model reads no list head while its visit waits, so a hand-back visit's move within its bank is never handed back again there. Only the pipeline model reaches that case.
- The controller unassigns every variable at once. PROPAGATE, DEFERRED lanes (the trail is never full), the load port and resets in mid-traffic are not modelled.
- The message model has two banks, not four. With two clauses a KEEP insert never lands ahead of a walk in progress, so that case is checked only in the pipeline model.
- The pipeline model decides a hand-back at the insert's port win, as the RTL does, but answers only the own walker's moves within the bank. The answer timing of other inserts is checked only in the message model. Deciding at the head write instead (planted fault pipeline:4) gives the same outcomes, because the port is held from the head read to the head write.
- The pipeline model has no clause bank and no crossbar timing. Inserts arrive at any cycle, visits finish at any cycle after their read, and there is no flush or no-space case.
- In the pipeline model a walker reads the next list's head only after the current list's own visits have retired and its operations are done. Only hand-back visits of an earlier list overlap the next list, as they do in the RTL's ring.
- Both models have a move within the bank only from list 0 to list 1 (pipeline) or from list(4) to list(5) (message). A walker that moves a watch from one of its lists to another in an ordinary visit sends an ordinary insert, which the pipeline model's arrivals cover.
- Planted fault 1 of the message model (a hand-back that stays is sent as an ordinary insert) is kept in the model but is not run by ``make model-faults``. It makes a livelock, which rumur reports only after it has explored the whole state space, and the run did not finish within 400 s.

Decisions
---------

These points were open in the plan, and the models fix them. The specification must state them.

1. A hand-back reserves its entry slot in the target bank when the bank decides it, so a KEEP insert links a slot that it already holds and never meets no space. A bank with no free slot answers the insert with no space instead of handing it back, and a hand-back visit whose watch moves to another bank frees its slot (decision 12 gives the move within the bank). The RTL did not at first: a handed-back insert took no entry, and a keep link into a bank past its reserve ended in the no-space error, which the bench case ``dir_handback_reserve`` showed. It now follows the model (plan, rules 3, 4 and 8).
2. The head-read record of a literal is set by the walker's head read and cleared by the literal's dispatch and by UNASSIGN of its variable, so it is set only while the literal is false.
3. Each source and target bank pair has one insert credit. It returns with a committed or no-space response, or when the target walker takes the hand-back from its queue.
4. A walker's swap command reaches its clause bank before the walker's next fetch is served, because the fetch crossbar keeps each walker's requests in order.
5. The walker holds the clause lock while it retries a candidate after no space. At the error stop the lock stays held until a core reset.
6. Implications found while a flush drains are written to the table and sent, but they are not queued for walking, so the drain ends.
7. A KEEP insert of a list whose walk has kept no entry yet becomes the walk's last kept entry, because it is now the entry ahead of the walk.
8. A walker's unlinks and KEEP inserts are applied one at a time in retirement order (from the counterexample below).
9. An unlink after a kept entry is one write of that entry's row from the walker's copy, which the bank keeps current by forwarding. It waits while that row has a pending read-modify-write.
10. An insert whose entry row has a live partner half reads the row first through the pending-row table. Only a row with a free partner half is written without a read.
11. A pending-row mark belongs to the access that set it and is cleared by that access's write, even where the row's other half is freed in between (from the pipeline model's drain failure).
12. A hand-back visit whose watch moves to another literal of its own bank brings its reserved slot with the insert. The bank links that slot or hands the watch back again with it, takes nothing from the free list and never answers no space, and the visit frees nothing (review finding T6, planted faults relink_within:6 and pipeline:7). A move to another bank stays an ordinary insert, and the visit frees its slot when it retires.

Counterexamples
---------------

One counterexample came from the design as first modelled. The walker's operations sat in a two-place queue and the bank served the lower place first, not the older operation.

::

   list 0: head -> slot 1 (watch 1) -> slot 3 (watch 2)
   watch 1 leaves, unlink queued (head := 3); watch 2 leaves, unlink queued (head := 0)
   the first unlink completes; an insert of watch 4 into list 0 is handed back in slot 1
   the hand-back visit stays: KEEP queued in the freed lower place
   KEEP runs first: head := 1 (watch 4); then the older unlink writes head := 0
   invariant "no read-modify-write is lost" fails: watch 4 is in no list

The fix is decision 8. The planted faults below each give a counterexample of this kind.

=============== ====================================================== ============================================================
Model:fault     Planted fault                                          Counterexample
=============== ====================================================== ============================================================
relink:2        the bank never hands back                              v1 := 0 walks list(2), which relinks clause 0 into list(4). v2 := 0 reads head(4) before the insert's head write, and the insert is committed behind it. The FENCE is answered with clause 0 unit and v0 not implied.
relink:3        the clause lock is released when the row is sent       v1 := 0 relinks clause 0 into list(4), and v2 := 0 reads head(4) first, so the watch is handed back. The hand-back visit fetches clause 0 before the first walker's swap, and the row does not hold literal 4.
relink:4        the head-read record survives UNASSIGN                 list(4) is walked and the level is unassigned. A later relink into list(4) while v2 is unassigned is handed back, and the hand-back assertion fails.
relink:5        a head read does not wait for an answered insert       v0 := 1 relinks clause 1 into list(3) of bank 1, and v1 := 1 makes literal 3 false. Walker 1 reads head(3) after the insert is answered and before its link, so its walk misses the watch, and the FENCE is answered with clause 1 unit.
pipeline:1      no pending-row table                                   two inserts into lists 0 and 1 read the head row in cycles 1 and 2. Each writes its own head, and the second write restores the first list's old head.
pipeline:2      no forwarding                                          an insert writes slot 2 beside the kept entry in slot 1. The unlink of slot 3 then writes row 1 from its old copy, and slot 2 is freed while list 1 still points at it.
pipeline:3      retirement as visits finish                            watch 2 (second) leaves before watch 1 (first). Watch 1 then leaves and unlinks from the head with the next pointer it read, so the head points at freed slot 3.
pipeline:4      hand-back decided at the head write                    not shown: the run passes (61,059 states). The walk's head read waits while the head row is pending, and an insert holds the head row from its head read to its head write, so the record cannot change between the two. Rule 3 of the plan holds here because of the pending-row table, and this fault is not in ``make model-faults``.
pipeline:5      KEEP leaves the last kept entry at the head            watch 1 leaves (unlink from the head), an insert into list 0 is handed back and kept at the head, and watch 2 leaves. Its unlink from the head drops the kept watch.
pipeline:6      the insert's own pending mark blocks its entry write   the drain failure above: an insert that read its entry row waits on its own mark once the partner half is freed, and the bank never drains.
pipeline:7      a hand-back's move within the bank takes a new entry   the walk reads list 0's head. The insert of watch 3 into list 0 is handed back with slot 2, and its visit moves to list 1. In the same cycle the insert of watch 4 into list 0 is handed back with slot 4, so slots 1 to 4 are all in use, and the move of watch 3 finds no free entry.
relink_within:6 the same fault in the message model                    v1 := 0 and v2 := 0. Walker 1 relinks clause 0 from list(2) to list(4), and walker 0 reads head(4) first, so the watch is handed back with bank 0's last free slot. The hand-back visit finds v0 unassigned, v1 false and not v2 true, and its insert into list(5) of bank 0 is answered with no space.
=============== ====================================================== ============================================================

Directed tests
--------------

Each counterexample is a named case of the testbench. The last three cases below, for the move of a hand-back within its bank, are in the full-bank phase of the relink run that release 1.2's bench patch adds (Verification document, section Full bank), where ``dir_handback_move_full`` and ``dir_handback_move_race`` reach the one free entry by relinking a watch out of a full bank rather than by loading. Each case is built from the specification's rules and checked by the bench's checker and closure at every fence. A case prints its name when it starts and its result when it passes, and a failure inside it names the case. The bench sees the engine only at its ports, so it cannot tell where in a walk a hand-back landed. HANDBACKS shows that one happened, and the hand-back cases fail if none did.

=================================== ============ ==============================================================
Test                                Run          Case
=================================== ============ ==============================================================
``dir_keep_after_unlink_order``     ``relink``   (x, y, r) relinks from x to r while the walk of r relinks the two entries at its head, at eight gaps and then at the first gap that hands back in each bank. The hand-back implies y and stays, and a later assign of y and r must imply x.
``dir_handback_window_sweep``       ``relink``   the assign of r swept over 28 gaps after the relinking assign, with the other watch unassigned, true, false or flushed, and a later assign that must find the watch
``dir_clause_lock_two_walkers``     ``relink``   (a, b, c, d) watched at a and b, both made false by one ASSIGN, in each bank. Each walker must relink one watch, and c and d must each then imply the other.
``dir_unassign_clears_head_record`` ``relink``   the walk of r, its UNASSIGN and the relinking assign sent back to back, in each bank. HANDBACKS must not move, and the relinked watch must be found.
``dir_head_row_two_inserts``        ``relink``   three relinks from three banks onto head row 14 of bank 1, with four relinks inside bank 0 into rows shared with the entries they unlink
``dir_entry_row_insert_unlink``     ``relink``   list L of bank 0 holds a skipped entry K and then U, which relinks inside bank 0. K's other half is the bank's lowest free slot, so U's insert lands beside K before U's unlink rewrites K's row. Both must stay listed.
``dir_out_of_order_retire``         ``directed`` list F of each bank (a slow relink, a fast relink, a skip, a fast relink), the skip finishing before the slow relink, with exact VISITS and SKIPS
``dir_keep_ahead_of_walk``          ``relink``   as ``dir_keep_after_unlink_order``, with four entries of r to relink ahead of the hand-back
``dir_handback_no_livelock``        ``relink``   every variant of the window sweep in every bank at the gap that hands back and either side of it. At least one hand-back must occur, and every FENCE behind one must be answered.
``dir_flush_drain_implications``    ``directed`` the chain of 40 started, and 20 to 41 cycles later a conflict two links deep, answered by a FLUSH. After FLUSH_DONE an ASSIGN of the other value of every chain implication received must come back as a CONFLICT without reason, and at least one implication must have left during the drain.
``dir_handback_move_full``          ``relink``   (from relink_within:6 and pipeline:7) a clause (x, y, r, s) watched at x and y, with x outside bank B and r and s in B, loaded so that BANK_FREE of B reads 1. One level assigns !x and then !r at the first gap that hands back (found as in ``dir_handback_reserve``), with y and s unassigned. The hand-back takes B's last free entry, and its visit moves the watch to s in B. No ERROR lane may leave, HANDBACKS must move by one, and BANK_FREE of B must read 0 now and as its fewest. The entries in use must add up to two a clause, and a later assign of !y must imply s by the clause. Release 1.1 sends ERROR (no free entry, bank B) instead.
``dir_handback_move_again``         ``relink``   (from the pipeline model) as ``dir_handback_move_full`` with entries to spare in B, and !s assigned at gaps swept after !r until HANDBACKS moves by two. The move to s is handed back again, its visit finds x, r and s false, implies y by the clause and links the watch on s. No ERROR lane may leave, and BANK_FREE of B must read one less than before the level and that of x's bank one more.
``dir_handback_move_race``          ``relink``   (from the Interface document, section Requests that meet) as ``dir_handback_move_full``, with a clause (p, q, c, t) whose watch relinks from p into c in B in the cycles of the move, and t in another bank. The move must be placed, the other insert must fall back to t, and no ERROR lane may leave.
=================================== ============ ==============================================================

Open
----

- R3 has no pipeline-level counterexample, because the pending-row table already orders the walk's head read against every insert (planted fault 4). The message model's fault 2 is its counterexample.
- The livelock of the message model's fault 1 is not checked within the time limit.
