Microarchitecture
=================

The engine is built from one trail, one assignment table, four walkers with their watch banks and clause banks, two 4x4 crossbars, the implication output and the load unit. A false literal enters a walker, which chases its watch list in its own watch bank one entry a cycle. Each entry becomes a visit. A visit tests its blocker, fetches the clause from the clause bank named by the clause pointer, tests the clause's other literals one a cycle, and either relinks the watch into another literal's list or reports an implication or a conflict. Implied literals go back to the trail and from there to the walker of their negation, without leaving the engine. Every port but APB is in the ``clk`` domain.

All sizes follow from ``NUM_VARS``, which is 640 by default and can be set up to 1,024. ``HEAD_ROWS`` is ``ceil(NUM_VARS / 14)``, a bank holds ``NUM_VARS / 2`` list heads and ``2 * (256 - HEAD_ROWS)`` entry slots, and the assignment table holds ``2 * NUM_VARS`` flops.

Units
-----

==================== =====================================================================
Module               Contents
==================== =====================================================================
``bcp_trail``        decision pin register, command queue (16), implied queue (48), command stage, implication resolution, lane register
``bcp_assign_table`` assigned and value flops, five read ports, six write ports merged without priority
``bcp_walker``       literal queue (4), hand-back queue (32, in a 32x46 SRAM behind two front registers), eight visits in flight, test pipeline, request registers, in-order retirement
``bcp_watch_bank``   256x64 SRAM, port sequencer, insert queue (2), free list, last-written row, record of head reads
``bcp_clause_bank``  256x128 SRAM, fetch queue (2), command queue (2), eight row locks, output queue (2)
``bcp_fetch_xbar``   fetch, swap and unlock requests to the clause banks; rows back to the walkers
``bcp_relink_xbar``  inserts to the watch banks; outcomes back to the walkers
``bcp_imp_out``      lane queue (32), beat formation, pin and skid registers
``bcp_load``         load pin register, bank writes, RUN, capacity and load errors
==================== =====================================================================

``bcp_pkg`` holds the lane kinds, opcodes, request formats, the number of visits in flight (``VISITS``) and the head-row arithmetic. The head of head index h is in row ``h / 7``, computed as ``(h * 293) >> 11``, which is exact for every h below 512.

Trail
~~~~~

``dec_valid`` and ``dec_data`` are registered at the pins, and ``dec_ready`` comes from a register that is high only while the command queue has room for two more commands, so a command already in the pin register always finds a place. Malformed opcodes are counted and dropped at the pin register. The other commands enter a 16-entry queue, which stores 27 bits of each: the unused bits 25:22 and opcode bit 31, which is 0 for every queued opcode, are left out. Implied literals wait in a separate 48-entry queue, which takes up to four a cycle, so commands and implied literals share 64 entries.

The implied queue has priority. While it holds a literal, its head is sent to the walker of the literal's bank, one a cycle, if that walker's literal queue has room. Each implication of a cycle is given its place in the queue before the table has decided on it, so the write of the queue does not wait for the table. An implication that the table drops or turns into a conflict leaves its place empty, and an empty place is removed at the head without being sent. The places of one cycle are consecutive, so the queue is written as four banks of twelve (place i in bank i mod 4), each of which takes at most one walker's literal a cycle. Commands move through a two-stage command stage only while the implied queue is empty. The first stage picks the head command and predecodes the table address of its literal. A command that arrives while the queue is empty is picked from the pin register in the cycle in which it is written into the queue. The second stage reads the table, writes it and sends the negation of a newly assigned literal to its walker. An ASSIGN with a second literal takes one pass per literal. An UNASSIGN clears both of its variables in one pass, the second through a table port that only clears.

A FENCE, a FLUSH, an UNASSIGN and an ASSIGN with the new-level bit are picked only when the engine is quiescent, the second stage is empty and no implied literal is queued. The engine is quiescent when every unit reports idle: no literal queued or in a walk, no visit, insert, hand-back, unlink, swap or row in flight, no lane in the trail or the implication output, and the last beat taken by the controller. The idle signals are combined into a register, and because the trail counts its own second stage as busy, a command picked on that register never overlaps the work that went before it. A FENCE or FLUSH picked this way sends its marker from the first stage straight to the lane register, since the second stage holds nothing that could send a lane, and the trail counts itself busy in that cycle and holds the next pick for one more cycle, until the marker shows in the register. An UNASSIGN starts no walk and sends no lane, so after one that was picked on a quiescent engine the trail counts the engine as still quiescent until it picks any other command. A run of UNASSIGN commands, and the command after it, then go one a cycle without waiting for the register to see the stage empty.

A FLUSH in the pin register marks every queued command except earlier flushes as dropped and holds the command stage for that cycle. The head command is not marked while its second pass is due, so an ASSIGN whose A has been written still writes B. From the next cycle the walkers stop at a safe point, the implied queue is emptied and takes nothing more, and the walkers' literal queues are emptied. Dropped commands are removed in order, each dropped FENCE sending FENCE_FLUSHED. The FLUSH itself, when it reaches the head, waits for quiescence like a FENCE and then sends FLUSH_DONE. Commands accepted after the FLUSH stay behind it in the queue.

Walker events are resolved in the cycle after their test. The table reports whether each implication was written, dropped or met the other value. A written implication is pushed into the implied queue if there is room and sent as IMPLIED, otherwise sent as DEFERRED. During a flush it is sent as IMPLIED and not queued. The first ERROR event sets the sticky error, which stops the command stage and the implied queue and holds ``dec_ready`` low. The five lanes of a cycle (the trail's own and one per walker) are registered before the implication output.

Assignment table
~~~~~~~~~~~~~~~~

Each walker and the trail has a read port. A read port takes the variable as two one-hot halves of 32 (``var[9:5]`` and ``var[4:0]``) from a register loaded in the cycle before, so the read is an AND-OR tree, the polarity and the true or false compare in one cycle. A write at one clock edge is seen by every read in the next cycle.

The trail writes first and walkers 0 to 3 follow. A walker's implication is written one cycle after the walker found the variable unassigned, so only two kinds of write can meet it: an effective write of the previous cycle, which the table keeps in five registers, and an earlier write of the same cycle. The trail's attempt counts as an earlier write whenever it was not itself met by a previous-cycle write. A match with the same value drops the implication, a match with the other value turns it into a CONFLICT with the walker's reason clause, and otherwise the write takes effect. The trail's second port only clears the second variable of an UNASSIGN, which is picked only while the engine is quiescent, so no walker writes in that cycle. At most one write per variable takes effect in a cycle, so the flops merge the six write ports with an OR and have no priority of their own. The priority lives only in the resolution above.

The flops are clock gated in 32 groups of 32 variables through ``bcp_clock_gate``, with ``scan_en`` as the test enable. A group's clock runs in the cycles in which a write hits the group and while the core reset is asserted.

Walker
~~~~~~

A walker takes a literal from its queue, reads the head row and follows the next pointers. The SRAM output feeds the address of the next read directly, so a list is read at one entry a cycle. When the watch bank gives the port to another request, or no visit slot is free, the pointer is registered and the read is issued later. An entry read is issued only when a visit slot will be free for its data.

Up to ``VISITS`` = 8 visits are in flight, as the Throughput document recommends, in a ring that retires in the order of entry. Each visit passes through these states:

============== ================================================================
State          Meaning
============== ================================================================
CHECK          blocker not yet tested
FETCH          clause fetch not yet sent
WAIT_ROW       fetch sent, row not back
TEST           candidate k (from 2) or, at k equal to the length, the other watch
INSERT         insert not yet sent
WAIT_INSERT    insert sent, outcome not back
SWAP, UNLOCK   swap or unlock not yet sent to the clause bank
MOVED, KEPT    done, waiting to retire
============== ================================================================

A visit keeps the clause row that the crossbar delivers without the watch of its own list, which is never tested: the length, candidates 2 to 10 and the other watch, 114 bits in all. One literal is tested a cycle. The test register is loaded, in this order of priority, from the next candidate of the visit tested in this cycle when that candidate was false, from a row arriving from the crossbar (its first candidate), from the oldest visit that waits for a test, and from a visit entering the ring (its blocker). A new visit that loses waits in its slot for a later test. Candidate and other-watch tests go first because they lead to the relinks and implications that hold slots and set the latency of a level. That oldest visit and its literal are chosen a cycle ahead into a register, which is passed over if the visit has been tested since, to keep the ring search out of the path to the table address. A true blocker ends the visit at once. Otherwise the fetch request is loaded in the same cycle as the test. The first candidate that is not false is inserted into its bank's list with the other watch as blocker. When every candidate is false the other watch is tested: true keeps the watch, unassigned gives an implication and false a conflict. That final test is started only while the implication output has room, because its event enters the table and the trail in the next cycle without a stall. A placed outcome is sent by the target bank when it takes the entry, before the list is written, and the visit retires on it. An insert answered with no space moves on to the next candidate. When the candidates run out after a no-space answer, the visit sends an ERROR event instead of the final test and keeps its watch.

The walker has one register each for clause requests, inserts and bank operations. An insert of an older visit goes ahead of one found in the current test, so the data of the insert register never waits for the table read. A swap or unlock takes the clause request register from a fetch that the crossbar cannot yet deliver, and that fetch is sent again later. This avoids a deadlock, because the fetch can be waiting for a clause lock that only such a command releases.

Visits retire in ring order. The walker keeps the last entry kept in the current list, which starts at the list head. A moved visit is unlinked from that predecessor with its own next pointer and its slot is freed. A kept visit becomes the predecessor. A visit that sends its swap or unlock retires in the same cycle when it is the oldest.

A hand-back enters the walker's hand-back queue. Hand-backs are taken into the ring only between lists, before the next literal is taken from the queue, so a hand-back visit retires after every visit of the list it belongs to. If it keeps its watch (true blocker, true other watch, implication or conflict), the watch is linked at the head of the list with a keep link, in the entry slot that the bank reserved for the hand-back, which the walker sends through the same ordered register as its unlinks. If its watch moves to a literal of another bank, the walker sends a release of that slot through the same register instead. If the watch moves to another literal of the own bank, the insert brings the reserved slot along (section Watch bank) and the visit retires without a bank operation, since the slot is then linked or held by the new hand-back. At retirement the two moves are told apart by the bank bits of the visit's replacement literal, which is the literal of the placed insert. A keep link is never handed back. A new list is not started while a visit or a pending operation of the same literal is still in the walker.

The hand-back queue, ``bcp_handback_queue``, holds up to 32 entries of 39 bits (list head, blocker, clause and the reserved slot). The oldest two are in front registers with a valid bit each, and the rest in a 32x46 SRAM (``bcp_sram_32x46``, with its own chip-enable clock gate), with pushes that wait for the port in a write buffer of two registers. The walker reads the first front register directly. It takes or keeps an entry only while that register is valid, and its empty tests for a new list and for idle use the count of all entries. A take with words in the SRAM reads the next word in the same cycle, and the word is captured into the front in the cycle after. A push goes straight into the front while nothing older waits in the SRAM or its output, and otherwise into the write buffer. The port serves a read first, and a write from the buffer when no read is due, except that a push which finds the buffer full takes the port for the buffer's oldest entry and delays the read by one cycle. The rules, and the only cases in which the first entry comes later than in a queue of flops, are in the plan's section Hand-back queues in SRAM. A core reset clears the valid bits, the pointers and the counts, and leaves the SRAM's words, which are never read before they are written again.

During a flush the walker starts no list and no chase and drops the rest of the current list. Every visit in flight stops at its next safe point. A visit that has not sent its insert starts no further test, fetch or insert, keeps its watch, and releases its clause lock if it holds one. A visit whose insert is out finishes its relink. Once the ring is empty the walker links every queued hand-back with a keep link.

Watch bank
~~~~~~~~~~

The SRAM port serves, in this order, load writes, a burst in progress, the walk read, and then the head of the insert queue and the walker's bank operation, which take turns. The walk read goes first because every visit starts with it, and it cannot hold the port for long, since a walk stops once its walker's slots are full and those free only when the inserts and unlinks behind it are done. A burst runs in consecutive cycles with nothing between, so every read-modify-write is atomic without a table of pending rows:

================ ============================================================
Burst            Cycles
================ ============================================================
insert, keep     head row read; entry write (or entry row read); (entry row write); head row write
unlink           predecessor row read; predecessor row write
================ ============================================================

The modified words come from the SRAM output of the cycle before, through a field select of at most seven to one, or from a registered copy of the head row.

An insert is answered in the cycle in which it wins the port. With no free entry the answer is no space, and the insert uses no port cycle. Otherwise the bank takes the allocation candidate from the free list, registers the outcome for the crossbar and starts the burst with the head row read. The source walker retires the visit on that outcome, while the bank completes the link alone. The bank reports busy until the head row write, so the engine is not quiescent while an insert is being completed.

The free list holds one bit per entry slot, indexed by the slot number itself, so the bits of head rows are constant 0 and need no flops. A take (in the cycle of an insert's port win or a hand-back decision) and a release (in the unlink write) never fall in one cycle, and they share one write decoder. Every cycle the lowest row with a free half is found and registered, with its two free bits. The search picks the lowest of sixteen groups of sixteen rows that holds a free half, selects that group's rows and free bits, and finds the lowest row within it. If both halves are free, the entry is written with the other half zero. If the other half is in use and the row is the last entry row written, whose contents the bank keeps in a register, the entry is written with that copy. Otherwise the row is read first. Inserts in sequence therefore fill a row pair by pair without a read. A load beat to an entry row sets the two free bits from the in-use bits.

The record holds one bit per literal of the bank. It is set when a walk read of the literal's head is granted and cleared while the engine is quiescent. Below 1,024 variables a 9-bit head can lie past the bank's last literal, which only a variable at or above ``NUM_VARS`` gives. The lookup reads such a head as never visited, so that the read is defined for every input. An insert is handed back if the record of its literal is set when the insert heads the queue. The record is looked up one cycle ahead for the next head of the queue, with a head read granted in that cycle counted at once, and a burst keeps the port until its head write, so no head read can fall between the decision and the write. A handed-back insert uses no port cycle, but it takes the allocation candidate from the free list, and the hand-back carries that slot to the walker. A bank with no free entry answers such an insert with no space instead.

A hand-back visit of the own walker whose watch moves to another literal of the bank brings its reserved slot with its insert. The walker puts the slot into the insert request when it loads its insert register: the visit's location if the visit came from a hand-back and the replacement literal lies in the walker's own bank, with a flag for a nonzero slot, and 0 otherwise. The slot travels through the relink crossbar and the insert queue with the rest of the request, so the bank decides from its queue head register alone. A nonzero slot stands in for the allocation candidate at the port win: the insert takes nothing from the free list and is never answered with no space. Linked, it reads the entry row before it writes the entry, whatever the other half holds, and the burst takes four port cycles. Handed back, it gives the same slot to the new hand-back. The free count does not move in either case. The visit keeps its slot, its hand-back mark and its location from the insert's send to the answer, through stalls and flushes (plan, rules 4 and 7), so the carried slot equals what a look into the walker would give in every cycle of the wait. Release 1.2 made that look instead, from the queue head through the walker's slot select into the bank's port decision and the SRAM enable in one cycle, a path of 17 levels across two units (runs speed-1 and speed-2).

No insert or hand-back is decided in the cycle after a take or a load write to an entry row, because the candidate is refreshed only in the cycle after it. Whether the entry row is read first is decided at the take, from the free bit of the other half and the last row written, as for a keep link. A keep link writes its reserved slot without an allocation. Its row is read first unless the other half is free or the row is the last entry row written, as for an insert. A release holds the port for two cycles, as an unlink does, makes no SRAM access, and frees the slot in the second cycle. Clearing at quiescence is safe because a hand-back needs an insert that tested its literal before the literal became false, and no such insert outlives quiescence.

Clause bank
~~~~~~~~~~~

A fetch locks its row in one of eight lock entries and reads it. A fetch whose row is locked, or that finds all locks used, waits in the fetch queue, and either of its two entries can go first. A swap reads the locked row and writes it back in the next cycle with the two slots exchanged, and releases the lock. An unlock releases the lock without a port cycle. Swaps and unlocks have their own queue and never wait for fetches. Rows go to a two-entry output queue, and a fetch is read only when that queue has room for it.

Crossbars
~~~~~~~~~

Both crossbars arbitrate round robin per destination. The fetch crossbar carries requests from the walkers' request registers to the clause banks' queues, honouring separate ready signals for fetches and for swaps and unlocks, and rows from the banks' output queues to the walkers, one row per walker a cycle. The 125-bit rows are registered at both ends. The relink crossbar carries inserts from the walkers' insert registers to the watch banks' insert queues, and returns each bank's registered outcome to every walker, which takes the outcomes that name it.

Implication output
~~~~~~~~~~~~~~~~~~

Lanes enter a 32-entry queue in order, up to five a cycle. The queue is kept in four banks of eight, so a beat reads one entry of each bank. The valid lanes of a cycle are first packed to the front in lane order, so each bank takes the word of at most one of the first four places, and the bank of the first place also takes the fifth in its next row. Each bank keeps the row of its next place in a register. Bits 27:21 are 0 in every lane kind, so the queue, the skid register and the pin register hold 25 bits a lane, and these bits of ``imp_data`` are driven 0 without a register. A beat holds up to four lanes in queue order and ends before a marker or ERROR, which leaves alone in lane 0. ``imp_valid`` and ``imp_data`` come from the pin register, with a skid register behind it, so ``imp_ready`` drives only these two registers. A single lane that arrives while the queue, the pin register and the skid register are all empty goes straight into the pin register as a beat of its own, which is the beat that the queue would have formed a cycle later. That test does not look at ``imp_ready``. The walkers and the trail may start an event only while the queue holds at most 12 lanes, since five lanes a cycle can be on their way for four cycles.

Load
~~~~

``ld_valid``, ``ld_addr`` and ``ld_data`` are registered at the pins and written into the addressed bank in the next cycle. ``ld_ready`` is high only in the load state and before RUN is requested. RUN takes effect two cycles after the last accepted beat has been written, and CAPACITY_LOW is then set if a bank has fewer free entries than ``RESERVE`` (72).

Clocks and resets
~~~~~~~~~~~~~~~~~

``bcp_reset_sync`` releases ``rst_n`` and ``presetn`` synchronously. Every flop outside the synchronizers has a synchronous reset or none. ``dec_ready``, ``ld_ready`` and ``imp_valid`` are gated with the output of a second synchronizer of ``rst_n``, which serves only these three gates, so that they do not sit at the far end of the reset tree. They fall as soon as ``rst_n`` falls. The two synchronizers of ``rst_n`` can leave reset a cycle apart, and the readies stay low until both have, because the registers behind the gates are held by the core reset. Synthesis must keep both synchronizers, since they are equal from reset on. The APB domain runs on ``pclk``, or on ``clk`` through ``bcp_clock_mux`` in test mode. ``scan_out`` is tied to 0 in the RTL because the chains are stitched in the flow.

Clock gates
~~~~~~~~~~~

Every gate is a ``bcp_clock_gate`` with ``scan_en`` as its test enable. A register whose gate's enable is exactly its write condition loads on every edge of its gated clock. One whose enable leaves a late term out keeps that term as its write condition, and registers written from several places keep the selection between them. The storage of an array whose entries have gates of their own sits in the entry's generate block, with the array as a net. The enables are the write conditions, except where the table lists a late term left out. Flops and gates are counted in the RTL for one instance of the unit.

=================== =================================================== ======= ======= ==============================================================
Unit                Register group                                      Flops   Gates   Enable (late term left out)
=================== =================================================== ======= ======= ==============================================================
walker (each)       hand-back entry                                     1,248   32      the hand-back written to the entry
walker (each)       slot start fields, with the no-space fields         424     8       a new visit takes the slot, or a no-space answer for it
walker (each)       slot clause row and watch                           920     8       the row arrives for the slot
walker (each)       slot replacement literal                            88      8       a candidate test of the slot (its outcome)
walker (each)       literal queue entry                                 80      4       a push into the entry
walker (each)       list head, chase pointer, predecessor               49      3       a walk request while idle or a chase step (the grant), a retire
walker (each)       clause request, insert, event, local operation      162     4       the send or the test that loads each (the table's outcome)
watch bank (each)   free list, 32 slots (36 in the first group)         420     13      a load row, a take or a release in the group, or reset
watch bank (each)   head-read record, 32 lists                          320     10      a head read in the group, a clear with a bit set, or reset
watch bank (each)   queue entries, last row, burst, head, hand-back     347     7       a push or pop, an entry-row write, a burst start, the head read, a hand-back
clause bank (each)  lock rows, one a lock                               64      8       the fetch that takes the lock (the held bit stays on ``clk``)
clause bank (each)  command, fetch and output entries, swap             329     7       a push, pop or take of the entry, a swap start
SRAM (each)         macro clock, inside the wrapper                     macro   1       the chip enable
trail               command entry                                       432     16      the push into the entry
trail               implied literal place (head, bank, live)            576     48      the walker's literal written to the place
trail               pick stage and table address                        93      1       a pick
implication output  lane buffer entry                                   800     32      a push into the entry
implication output  skid register                                       100     1       a lane held back by ``imp_ready``
registers           counter                                             480     15      a non-zero increment, a clear, or reset
registers           fewest free entries, APB access, read data          81      6       reset, RUN or a new minimum, a served access, a pending read
assignment table    32 variables                                        1,280   20      a write or clear in the group, or reset
=================== =================================================== ======= ======= ==============================================================

That makes 595 gates over 21,526 of the 23,300 flops. The registers left on ``clk`` are the control flops, the port registers (``input_data``, ``out_data``, ``beat_data``), and registers that load every cycle without a condition: the walker's test and waiting registers and ``address_q``, the trail's lane register, the registered increments and the banks' free counts in the register bank.

Schedules
---------

Relink
~~~~~~

The relink schedule without contention, when the first candidate replaces the watch, counts from the entry read at the SRAM pins (cycle 0). It was measured in simulation on a single clause.

===== =================================================================
Cycle Step
===== =================================================================
0     entry read at the source bank's pins
1     entry registered; visit allocated; blocker predecoded
2     blocker tested; fetch request registered
3     request across the fetch crossbar
4     clause row read
5     row registered in the clause bank's output queue
6     row across the fetch crossbar, registered; first candidate predecoded
7     first candidate tested; insert request registered
8     insert across the relink crossbar; record looked up
9     insert wins the target port: entry taken, outcome registered, head row read
10    entry written into a free half, without a read; outcome at the walker
11    head row written; swap command and unlink registered, in list order
12    swap across the fetch crossbar; unlink reads the predecessor row
13    unlink writes the predecessor row; swap reads the clause row
14    swap writes the clause row and releases the lock
===== =================================================================

When the allocated half's row mate is in use and is not the last row written, the entry write takes a read first and the head row write moves by one cycle. The outcome and the steps of the source walker do not move. The directed run's relink fence figure went from 15 to 14 cycles when the outcome moved to the port win.

Implication
~~~~~~~~~~~

====== ===============================================================
Cycle  Step (clause of two literals; one cycle more per false candidate)
====== ===============================================================
0      entry read
6      row registered; other watch predecoded
7      other watch tested unassigned; event registered
8      table written; implied queue written; lane registered
9      literal sent to its walker's queue
10     head row read
11     first entry of the next list read
====== ===============================================================

A three-literal clause reaches the next list's first entry read at cycle 12.

Watch-bank port budget
~~~~~~~~~~~~~~~~~~~~~~

=============================== ================================
Work                            Port cycles
=============================== ================================
visit (skip or not)             1 in the source bank
list start                      1 head read
relink, target bank             3 (4 when the row must be read)
relink, source bank unlink      2
hand-back                       0
keep link                       3 (4 when the row must be read)
release of a reserved slot      2, without an SRAM access, after a move to another bank
move of a hand-back in its bank 4, no release; 0 when it is handed back again
=============================== ================================

A relink therefore costs 5 port cycles in two banks beside the visit's own read, against 3.3 in the estimate of the specification, because an unlink reads the predecessor row before writing it. With about 39% of visits relinked on the workload, a visit costs about 1 + 0.25 + 0.39 x 5 = 3.2 port cycles, so the four ports bound the rate at about 1.25 visits a cycle, below the 1.5 that the specification asks. The level latency binds first (Throughput estimate), and the throughput goal stays open with its figure in the sign-off's pending list.

Protocol cases
--------------

The design review's findings R1 to R16, the later cases on overlapping levels, flush, fences, the hand-back loop and same-cycle writes, and finding T6 of the third review are handled as follows.

======================================= ================================================================
Case                                    Handling
======================================= ================================================================
R1 two relinks share a row              every read-modify-write is one uninterrupted burst of the port
R2 visits finish out of order           visits retire in ring order; unlinks use the last kept entry
R3 insert into a list being walked      record of head reads, looked up when the insert heads the queue;
                                        the port is held from the head read to the head write
R4 implication latency                  implied literals return inside the engine, 11 to 12 cycles
R5 capacity drift                       CAPACITY_LOW at RUN; no-space answer and ERROR in operation
R6 hand-back deadlock                   hand-back queue of 4 x VISITS, enough for every insert in
                                        flight; swaps and unlocks displace blocked fetches
R7 flush of queued work                 drop marks at the pin register; FENCE_FLUSHED in order;
                                        FLUSH_DONE at quiescence; later commands held behind it
R8 reset in a relink, load and assign   core reset enters the load state and frees every entry;
                                        ``ld_ready`` and ``dec_ready`` are never high together
R9 ready after reset assertion          readies gated with the asynchronously asserted reset
R10 approved cells                      not an RTL matter
R11 relink latency                      fetch with the blocker test; entry written without a read
R12 swap and outcome paths              swap command on the locked row; outcomes on the crossbar
R13 bank index                          bank is ``literal[1:0]``
R14 SRAM models and idle reads          chased pointer registered across every cycle without a read
R15, R16 hold and port budgets          registers at the pins; otherwise not an RTL matter
overlapping decision levels             new-level ASSIGN waits at the head for quiescence
implications during a flush             written and sent as stale IMPLIED lanes, not queued
fence                                   implied literals go first; FENCE, new-level ASSIGN and
                                        UNASSIGN wait for quiescence, last beat taken included
hand-back loop                          hand-backs enter the ring between lists; a kept one is linked
                                        by a keep link after the list's visits, never handed back; a
                                        flush links the queued ones once the ring is empty
same-cycle writes                       trail first, then walkers 0 to 3; each later write compared
                                        with the previous cycle's writes and the earlier ones
T6 hand-back moves within its bank      the insert carries the reserved slot of the walker's visit
                                        slot, takes no entry and is never answered with no space; the
                                        visit releases nothing
======================================= ================================================================

The hand-back queue depth follows from the record rule. A walker reads a new head only while its hand-back queue is empty, and an insert is handed back only if it tested its literal before that literal became false, which is before the head read. Every insert that can reach the queue while it is not empty was therefore in flight when it last was empty, and at most ``4 * VISITS`` inserts are in flight. The insert of a hand-back visit that moves within its bank and is handed back again is one of them, since its visit was in the ring, or its insert out, when the new literal's head was read.

Size
----

A synthesis at SS with the approved RVT cells, used as an estimate, gave 129,400 cells and 18,660 flops for the whole block, against 50,000 cells in the estimate of the specification, and met 850 MHz by its estimate of the layout within 6 ps (the path from the port reset synchronizer to ``ld_ready``). The table and the four pairs of walker and watch bank make up three quarters of it.

===================== ======== =========
Unit                  Flops    Cells
===================== ======== =========
assignment table      2,108    32,100
watch bank (each)     1,235    8,600
walker (each)         1,686    7,900
trail                 1,345    8,300
implication output    1,012    6,800
clause bank (each)    409      2,200
fetch crossbar        16       2,800
relink crossbar       8        1,000
register bank, APB    697      3,100
load                  147      340
===================== ======== =========

The table above was made with four visits in flight. Eight visits add a slot's row, pointers and state four times to each walker and double the hand-back queue. At 640 variables the synthesis estimate went from 103,795 cells and 17,150 flops to 124,070 cells and 22,154 flops, and the estimate of the layout still met the clock, by 10 ps against 12 ps before. The entry slot that every hand-back now carries adds 9 bits to each of the 32 places of a walker's hand-back queue, and the block synthesizes to 130,623 cells and 23,358 flops. At commit 37db461, where the watch bank answers an insert at its port win and reads the partner's free bit of the taken slot, it synthesizes to 133,492 cells and 23,302 flops, with the worst ideal path in the walker's insert register and none of the worst 25 in the watch bank.

The move of a hand-back within its bank (finding T6) adds no register. It was synthesized with the same flow as release 1.1, from the patched copy and from the frozen RTL, at 640 variables.

============================== ============== ==============
Figure                         release 1.1    with T6 fix
============================== ============== ==============
cells                          118,140        118,684
registers                      23,302         23,302
cell area (um2)                22,661.7       22,631.8
worst ideal slack (ps)         -344.1         -552.3
total negative slack (ps)      -74,041        -98,062
============================== ============== ==============

Both worst paths run from the trail to a walker's literal queue, which the change does not touch. Two partial patches, one with only the walker's retirement change and one without it, gave -383.9 and -723.0 ps on the same path, so these slacks, taken by ideal clocks before any repair, move by hundreds of picoseconds with the netlist's structure and do not resolve the change's own paths. The watch bank's entry-kind register moved from 187 to 152 ps and the walker's operation-valid register from 51 to 42 ps in these runs. The timing of the change is judged on the placed and repaired layout.

Release 1.3 carries the reserved slot in the insert request instead of looking it up in the walker (section Watch bank). That adds 10 flops to each walker's insert register and 20 to each bank's two-entry insert queue, 120 in all (23,302 to 23,422 registers at 950 MHz). Timed by ideal clocks without wires, the path from the queue head to the SRAM's chip enable fell from 13 gates and 510.0 ps to 6 gates and 322.2 ps, and no path runs from a walker's visit fields into a bank register any longer.
