bcp_engine specification
========================

``bcp_engine`` is one Boolean constraint propagation engine of the SAT accelerator, which runs 32 of them in parallel on cube-and-conquer sub-problems. Each engine sits beside its own search controller and conflict-analysis block. It keeps the assignment of up to 1,024 variables in flops, holds the watch lists and clauses of one sub-problem in eight single-port SRAMs, and walks the watch list of every literal that becomes false, whether the controller assigned it or the engine implied it. The block is built flat on ASAP7 with the approved cell list, at 850 MHz. What is seen at the ports and registers is specified in the Interface document.

Function
--------

The engine does two-watched-literal unit propagation. A decision from the controller enters the trail, writes the assignment table and sends the falsified literal to the walker of its bank (``literal[1:0]``). The walker reads the literal's list head and then one watch entry a cycle. A watch whose blocker literal is true is skipped. Otherwise the walker fetches the clause, tests the candidates one a cycle for a replacement watch, and relinks the entry into the list of the new literal, which can live in any bank. A clause with no replacement and its other watch unassigned is unit, so its other watch is implied, with the clause as reason. If the other watch is false, the clause is a conflict.

Implied literals are written into the table in the next cycle, queued in the trail ahead of the controller's commands, and walked like decisions. Every implication and conflict also leaves on the implication port, up to four a cycle.

================================ ==========================
Figure                           Value
================================ ==========================
variables (``NUM_VARS``)         640, accepted 640 to 1,024
trail entries                    64
walkers and banks                4
watch SRAM per bank              256 x 64
clause SRAM per bank             256 x 128
literals per clause row          up to 11
table read ports                 4
implications a cycle             up to 4
peak visits a cycle              4
sustained visits a cycle         at least 1.5
================================ ==========================

Units
-----

=================== ===================== =====================================================
Unit                Module                Contents
=================== ===================== =====================================================
trail               ``bcp_trail``         command queue and implied-literal queue (64 entries together), table writes at dispatch, dispatch by bank, fence, flush and quiescence
assignment table    ``bcp_assign_table``  2 x ``NUM_VARS`` flops, four read ports, a write port and a clear port from the trail, and a write port from each walker
walker (x4)         ``bcp_walker``        list chase, blocker check, clause fetch, candidate test, relink, unit and conflict detection, hand-back queue
watch bank (x4)     ``bcp_watch_bank``    watch SRAM, port arbiter, pending-row table, half-filled row register, free list, head-read record
clause bank (x4)    ``bcp_clause_bank``   clause SRAM, port arbiter, clause lock
fetch crossbar      ``bcp_fetch_xbar``    4 x 4 fetch and swap requests, 4 x 4 128-bit responses, registered at both ends
relink crossbar     ``bcp_relink_xbar``   4 x 4 inserts against credits, responses to the source walker
implication output  ``bcp_imp_out``       merges up to four lanes a cycle into ``imp_data``
load port           ``bcp_load``          clause and watch row writes and free-list set-up in the load state
APB                 ``bcp_apb``           APB slave in the ``pclk`` domain, request and acknowledge handshake
registers           ``bcp_regs``          control, status and counters in the ``clk`` domain
wrappers            (six modules)         ``bcp_sram_256x64``, ``bcp_sram_256x128``, ``bcp_clock_gate``, ``bcp_sync``, ``bcp_reset_sync``, ``bcp_clock_mux``
=================== ===================== =====================================================

Every macro, clock gate, synchronizer and the test clock mux is instantiated only through its wrapper. The microarchitecture of each unit is described in the Microarchitecture document.

Protocol rules
--------------

#. Two walkers that fetch one clause are serialized by the clause lock in its bank. The second reads the row after the first one's swap. The lock is released by the visit's last command to the clause bank: the swap after a placed answer, or a release without a change after every other outcome (kept, unit, conflict, or the visit stopped by a flush). A walker that tries the next candidate after no space keeps the lock.
#. The target bank answers an insert in the cycle in which the insert wins its port. If the free list is empty, the answer is no space. Otherwise the bank takes one entry from the free list and answers placed. An insert that brings the entry reserved for a hand-back (rule 4) takes no entry and is never answered with no space. The source walker needs nothing more from the target bank: it retires the visit, sends the swap and unlinks the entry in list order. The bank completes the insert alone, with the head-row read, the entry write and the head-row write in consecutive port cycles (and a row read first when the entry's row partner is live or the entry was brought by a hand-back), and the head row stays pending until it is written.
#. An insert into the list of a literal R that has become false is decided by the target bank in the cycle in which the insert wins the port. No head read of R can come between that cycle and the head-row write. If R's head has been read since R's dispatch, the watch is handed to R's walker as a visit, and the entry taken for it stays reserved for that hand-back. Otherwise it is linked, and R's coming walk sees it. An insert that brings a reserved entry is decided in the same way, and if it is handed back, the new hand-back holds the same entry and nothing is taken from the free list.
#. If the walker of a handed-back watch keeps the watch on R, it links the reserved entry into R's list with a keep insert, so a keep insert never meets an empty free list. If the watch moves to a literal L of another bank, the move is an ordinary insert into L's bank, and the reserved entry returns to the free list of R's bank in the second port cycle of the release that the visit sends when it retires. If L is in R's bank, the insert brings the reserved entry along and takes none, so it never meets no space. The bank links that entry into L's list, or hands the watch back to L's walker with the same entry when rule 3 says so. The moving visit releases nothing, because its entry is then linked or held by the new hand-back. A keep insert is never handed back and is linked after the visits of R's current walk have retired. A walker's unlinks and keep inserts go to its bank in one queue, in retirement order, so a keep insert never overtakes an unlink of the same list. A flush links by keep insert every queued hand-back and every hand-back visit that stops before its insert is sent. A watch whose move was placed, or handed back again, is linked by that move.
#. The visits of one list retire in list order, and an unlink rewrites the last kept entry (or the head).
#. Every read-modify-write of a watch row is atomic at the bank's port.
#. A flush drops only commands and implied literals accepted before it, answers each dropped fence, lets every visit reach a safe point where no relink is half done, and ends with its own marker.
#. An insert that finds no free entry in the target bank is answered with no space, including one that would have been handed back. The walker tries the next candidate, and if none fits, the engine stops with a sticky error and an error lane. A watch is never dropped. A hand-back never meets no space, because it holds its own entry, which its keep insert or its move to another literal of the same bank uses. Any other insert meets it only when relinks have moved more watches into a bank than its reserve covers (section Capacity).
#. A new decision level, an unassign and a fence wait until the engine is quiescent, which includes every insert that a target bank is still completing and every unlink, swap and hand-back in transit.
#. Same-cycle writes of one variable have a fixed priority: the trail, then walkers 0 to 3. Each later write is compared with the table and with the earlier writes of that cycle.
#. A core reset enters the load state and invalidates the loaded database. Only ``ld_ready`` can be high there.

Capacity
--------

A bank holds the list heads of its ``NUM_VARS / 2`` literals, seven 9-bit heads to a 64-bit row, so ``HEAD_ROWS = ceil(NUM_VARS / 14)``. The other rows hold two 32-bit watch entries each. The default build has 640 variables, which comes nearest the planned size.

The size was first estimated at about 50,000 placed cells. At 640 variables, the lowest count that the specification accepts, the block synthesizes to about 104,000 cells and places to about 113,000, so the planned size is corrected to these figures. Run route-3 (commit 46b924f) measured 103,494 synthesized and 113,433 placed cells, clock tree and hold buffers included. Nothing is padded or cut to meet the first estimate. The size check of the sign-off allows 1.5 times the specification's 100,000 synthesized cells, so later changes stay below about 150,000. The throughput changes after the freeze, mainly the eight visits in flight a walker, took the block to 133,484 synthesized and 146,246 placed cells at release 1.0 (Throughput estimate). The clock gating of release 1.1 took it to 118,132 synthesized and 130,349 placed cells (run release-1.1), which is the planned size from then on.

======================== ============ ============
Figure                   1,024 vars   640 vars
======================== ============ ============
head rows                74           46
entry slots per bank     364          420
reserve per bank         72           72
usable entries per bank  292          348
usable clauses           584          696
======================== ============ ============

Each clause has two watches, and the load program spreads them evenly over the banks. Relinks then move watches between banks, so a bank's count drifts while a database is solved. At the usable capacity the cycle model measured a worst drift of 61 entries on 3-literal clauses and 104 on 5-literal clauses, over seeds 1 to 16 and searches of up to 10,000 levels (Integration notes, section Loading wide clauses). The reserve of 72 entries covers the measured 3-literal drift, but not its design drift of 79 entries, which allows for the spread over seeds and the RTL's late release of a relinked entry, and it does not cover wider clauses. The load program therefore limits the entries a bank by the widest clause of the database and the variables a bank, as the integration notes give. The workload records each bank's fewest free entries in ``BANK_FREE``, so the drift is checked on every run.

Bank port budget
----------------

The watch SRAM has one port. Each visit costs these accesses in its own bank and the target bank.

=========================== ========== ================================================
Event                       Accesses   Notes
=========================== ========== ================================================
skip (true blocker)         1          entry read
head read                   1          once a list, about 0.25 a visit on the workload
relink, insert              3 to 4     head row read and write, entry written from the half-filled row register or after a row read
relink, unlink              2          read and rewrite of the last kept entry or the head row
implication or conflict     0          the watch stays
=========================== ========== ================================================

The estimate first took 3.59 accesses a relink, with consecutive relinked entries sharing one unlink write, and 1.50 visits a cycle for the whole engine when 39% of the visits relink (Throughput estimate, section Bounds and estimate). As built, every moved visit is unlinked with its own next pointer, so no unlink write is shared and a relink costs 5 accesses in two banks (Microarchitecture, section Watch-bank port budget). A visit then costs about 1 + 0.25 + 0.39 x 5 = 3.2 accesses, and the four ports carry at most about 1.25 visits a cycle, below the 1.5 that the requirements ask. The level latency binds first, and the throughput goal is open with its figure.

Pipeline and budgets
--------------------

The period is 1,176 ps for the product at 850 MHz and 1,053 ps for the 950 MHz grade (section Speed grade at 950 MHz). Setup uncertainty of 35 ps and a 5% late derate leave about 1,085 ps for a register-to-register path at SS, 0.63 V, 100 C, and about 967 ps at 950 MHz. The SRAMs have a typical view only, so they carry a 10% derate: clock to output 240 ps, setup and hold 55 ps each.

================================================== ============================================================
Path                                               Budget
================================================== ============================================================
table flop to walker check register                one cycle: read mux, polarity, compare and wire, with the table address predecoded a cycle before
table write (trail or walker) to every walker      the next cycle
watch SRAM output to its own address pins          one cycle for the next-pointer chase, the pointer registered across any cycle without a read
decision and implication ports (470 ps outside)    a register at the pin on both sides
load port (650 ps outside)                         a register at the pin
APB (4.5 ns outside, 300 ps uncertainty)           ``pclk`` domain, one register stage
================================================== ============================================================

Relink schedule without contention, when the first candidate replaces the watch. Cycle 0 is the entry read at the SRAM pins. The relink must end by cycle 12, and its visit holds the walker's slot to cycle 10.

====== ==========================================================================
Cycle  Step
====== ==========================================================================
0, 1   entry read, registered
2      blocker check; clause fetch request issued in parallel, dropped on a true blocker
3      request across the fetch crossbar
4, 5   clause read, registered
6      row back across the fetch crossbar; first candidate predecoded
7      first candidate tested; insert request issued
8      insert across the relink crossbar
9      insert wins the target port: entry taken from the free list or brought by a hand-back, hand-back decided, answer sent, head row read
10     answer across the relink crossbar; the source walker retires the visit, sends the swap command and unlinks in list order; entry written with the old head as its next pointer
11     head row written (12 when the entry's row had to be read first)
====== ==========================================================================

The answer in the cycle of the port win lets a walker's eight slots turn over three cycles sooner on every relink than an answer after the head-row write. The cycle model puts it at 593 against 577 visits per 1,000 cycles for the whole engine on the workload at eight in flight (Throughput estimate, section Microarchitecture options). Its area is measured by synthesis and the layout of the changed RTL.

An implied literal reaches the next list's first entry read about 11 cycles after the entry read that found it, since it is fed back inside the engine.

Clocks and resets
-----------------

``clk`` drives everything but the APB slave. ``pclk`` crosses only through the APB handshake, whose request and acknowledge pass two-flop synchronizers while the address, data and read data are held. Both resets are asserted asynchronously and released through ``bcp_reset_sync``. Every other flop has a synchronous reset or none, because the ASAP7 scan flops have no asynchronous reset. Every ready output is gated by the asynchronously asserted reset, so it falls in the cycle in which the reset is asserted. The minimum reset lengths are in the Interface document.

In the ``shift`` mode (``test_mode`` = 1) the ``pclk`` domain runs on ``clk`` through ``bcp_clock_mux``, the reset synchronizers are bypassed, and ``scan_en`` opens every clock gate. Every flop but the synchronizer stages is on one of 16 scan chains, whose lengths differ by at most 10%.

=========== =========== =========== ============================ ==================
Clock       Mode        Period      Setup and hold uncertainty   Source
=========== =========== =========== ============================ ==================
clk         func        1.1765 ns   35 and 8 ps                  ``clk`` port
pclk        func        10 ns       300 and 8 ps                 ``pclk`` port
clk         shift       10 ns       35 and 8 ps                  ``clk`` port
=========== =========== =========== ============================ ==================

The 950 MHz grade runs ``clk`` at 1.0526 ns in the functional mode (section Speed grade at 950 MHz). Port budgets count from the mean clock arrival at the registers, so the port registers are clocked near the mean. The clock tree uses LVT cells, and the SRAM clock gates hang on the register tree.

Clock gating
------------

Wide registers are clocked through integrated clock gates, one gate for each group of flops that are written together. A gate is open in a cycle only if its group can be written at the end of that cycle, so a gated flop sees a clock edge only when it may change. Gating moves no cycle: the gate removes only edges on which no flop of the group is written. Where the enable is exactly the group's write condition, the register loads on every edge of its gated clock and has no hold path of its own, because a hold multiplexer behind such a gate could never select. Every gate is a ``bcp_clock_gate`` (ICGx2, RVT), which latches its enable while the clock is low.

Rules for every gate:

- The enable is the OR of the conditions under which any flop of the group is written, in the cycle whose edge writes it. A register that loads SRAM read data is written in the cycle after the read, so its enable is the registered read of the cycle before, never the read itself. Where a condition depends on a value that settles late in the cycle (an assignment table read and the compare after it, SRAM read data, a crossbar arrival, or a port win in the bank's arbiter), the enable leaves that term out and is the earlier superset, for example every free-list group of a bank on any insert that wins the port. The register then keeps the late condition, which selects the write.
- A group with a synchronous reset has the core reset in its enable, so the gate is open in every cycle in which the reset is asserted and the reset values are loaded at every edge of the reset, as on the free clock. The reset is asserted asynchronously, so the edge at which it rises can be cut short or lost at the gate. That is harmless because the next edges load the reset values again, and the core reset lasts far longer than two cycles (Interface document, section Resets). In the first cycle after the reset is released, the enable is the group's write condition alone, so a write in that cycle is taken.
- A group without a reset holds no value until it is written. Its enable is made only of flops that are reset and of inputs that are held in reset, so the enable is known in the first cycle after the reset.
- ``scan_en`` is the gate's test enable and opens every gate, so every flop shifts in the ``shift`` mode. In a capture cycle (``scan_en`` = 0) each gate follows its functional enable.
- A group has at least eight flops. Control flops (valid bits, states, pointers and counts of queues, the held bit of a clause lock), and the registers at the decision, implication and load ports (the load port's beat register among them) stay on the free clock.
- A register that is written from two places with different enables is split into groups by those enables, or takes their OR.

Each SRAM's clock passes its own gate, inside its wrapper. The gate's enable is the macro's chip enable, which is high only in a cycle in which the macro is read or written, and which the bank's arbiter builds from registered requests, never from the macro's read data. The macro's Liberty view charges internal power on every clock edge whatever the chip enable, so the gate stops that charge in idle cycles. With its clock stopped, a macro holds its read output, where a clocked cycle with the chip enable low would leave it unknown in the macro's model, and the array is unchanged either way. The RTL reads the output only in the cycle after a read. In the ``shift`` mode the macros are clocked and written at random, with or without the gate, because their inputs come from shifting flops. The macros are not tested by scan, and their contents are undefined after a scan test.

================== ========================================================================= ===== ===== ==================================================================================
Unit               Groups                                                                    Flops Gates Enable
================== ========================================================================= ===== ===== ==================================================================================
assignment table   32 variables (unchanged)                                                  1,280 20    a write or a clear of one of its variables, or reset
walker (each)      hand-back entries, visit slot fields, queue entries, single registers     2,961 67    the write of the entry or slot, a test of the slot, the send that loads a register
watch bank (each)  free list and head-read record in groups of 32, queue and burst registers 1,067 30    a change in the group, a head read, a push or pop, a burst start, or reset
clause bank (each) lock rows, command, fetch and output entries, swap                        393   15    the lock, push, pop or take of the entry, a swap start
trail              command entries, implied-literal places, pick stage                       1,101 65    the push into the entry, a pick
implication output lane buffer entries, skid register                                        900   33    the push into the entry, a lane held back
registers          counters, fewest free entries, APB access and read data                   561   21    an increment, a clear, a new minimum, a served access, or reset
SRAM (each)        clock of the macro                                                        macro 1     the chip enable
================== ========================================================================= ===== ===== ==================================================================================

The counts are those of the RTL, 595 gates over 21,526 flops, and each group is listed in the Microarchitecture document. The enables are low in most cycles on the workload: a walker's eight slots turn over about 0.12 visits a cycle, so a slot's groups are written in about 1.5% of cycles, and the SRAM chip enables are high in about 16% of cycles (clause) and 38% (watch).

Clock tree with gates
~~~~~~~~~~~~~~~~~~~~~

The tree reaches the clock pins of the gates and of the ungated flops. Each gate is placed beside the flops that it drives, and a gate that drives more flops than one buffer can serve at the slew limit gets a subtree of its own. The tree balances the branch behind each gate against the ungated flops, so every gate is tapped earlier by its own delay and its subtree's (L), and the flops behind gates, the ungated flops, the port registers and the macros are clocked near one mean arrival, which the port budgets count from. The skew limit holds over all of them. A gate's enable is timed against the clock at the gate, L earlier than at its flops, and must meet the gate's setup, so an enable path has about 1,085 ps less L and that setup at SS (an ICGx2 gives L of about 30 ps alone and 60 to 80 ps with a subtree). The clock-gating setup and hold checks are met at every corner. An SRAM's gate is placed at the macro's clock pin, and its branch is balanced like the others, so its chip enable has the same budget as a flop group's enable.

The tree builder balances a gate's branch only coarsely. In release 1.1 the branch behind walker 3's ``u_local_gate`` reached its flops 51 ps before the ungated register that launched into them at SS (232.5 against 283.7 ps), and that path was the worst of the block (+36.4 ps at release 1.1, +42.4 ps after the ECO of release 1.2, which left the tree as it was). Release 1.3 builds the tree anew and then balances each gate's branch by buffers on the gate's clock input (section Speed grade at 950 MHz, Clock tree and gates). The tree builder takes no latency target on a pin, and the gate's pin is still balanced as one more sink.

Speed grade at 950 MHz
----------------------

The 950 MHz grade is release 1.3 of the block. It keeps the function of release 1.2 cycle for cycle in the ``clk`` domain, on release 1.2's outline and pin places, and runs the core clock at 1.0526 ns. Every layer is built anew for it, and release 1.2 rebuilds from its own commit. One layout is built for the grade, and both sign-off configurations judge it: ``bcp_engine_950`` at 950 MHz, with the specification's limits for the grade, and ``bcp_engine`` as the product at 850 MHz. The limits differ only in the core clock's functional period. ``pclk`` stays at 100 MHz, so the core runs 9.5 cycles a ``pclk`` cycle instead of 8.5, and the grade's configuration runs every bench case, the APB crossing and reset cases included, at 1.0526 ns.

Constraints
~~~~~~~~~~~

Both grades read one functional SDC. The core clock's period comes from the variable ``BCP_CLK_PERIOD_PS`` (1176.5 or 1052.6), which the flow sets from ``GRADE`` (950 unless given) and each sign-off configuration sets in its functional mode. The period appears in the clock and in the one-period bounds on the reset assertion and the APB crossings, and nowhere else. Reading the SDC without the variable stops the tool, and synthesis is also stopped if it passes over a constraint line that it could not run. The hand-off views hold one functional SDC a grade and corner, with the period written as a number. The shift mode is the same in both grades.

The port budgets are absolute times, so a port register keeps 124 ps less inside the block at 950 MHz. With 35 ps of uncertainty a decision or implication port keeps 547.6 ps inside the block (671.5 ps at 850 MHz) and the load port 367.6 ps (491.5 ps), against a register at the pin. The budgets count from the mean clock arrival at the registers, which the SDC takes in each corner's own session, and the port registers are held near it by the sign-off's port skew figure (24.1 ps in release 1.2).

Because only the period changes, every check that the period enters is looser at 850 MHz by 124 ps: setup, the port budgets, the one-period bounds, the clock gating setup, the minimum pulse width, power and IR drop. Hold, clock gating hold, slew, capacitance, fanout, the cell audit, the SLVT share, DRC and LVS are the same in both configurations. Nothing that passes at 950 MHz can fail at 850 MHz on the same layout, so CI runs the early sign-off of the standard outline at 950 MHz alone. The compact outline's layout is built for 850 MHz and judged there (section Compact outline).

Paths
~~~~~

With 35 ps of setup uncertainty and the 5% late derate, a register-to-register path has about 967 ps at SS. A clock gate's enable has that less the gate's lead L and its setup, about 880 ps for a gate with a subtree and 910 ps for an SRAM's gate. The path profile of release 1.2's design at 950 MHz, every layer built anew, is in ``runs/speed-1.rst``. After global placement, with ideal clocks and before any repair, 217 ``clk`` endpoints fail and 139 more lie within 5% of the period. Placement repair leaves none failing and 7 within 5%, all in the walkers. After routing, the worst setup slack at sign-off is +33.8 ps. The groups and their fixes are these, with the routed slack at SS on the flow's extraction.

====================================================== ================== ========================================================
Path group                                             Speed-1, routed    Fix
====================================================== ================== ========================================================
into the walkers (``slot_state``, ``waiting_literal``,  +21.5 ps           synthesis and repair at 950 MHz, the RTL as it is
``local_op``, ``test_literal``, ``address_q``)
into the watch banks (free list to ``allocate_kind``)  +23.3 ps           synthesis and repair
implication output merge                               +49.7 ps           synthesis and repair
clock gate enables                                     +56.1 ps           the gates placed beside their flops, as before
assignment table read into the walkers                 +64.4 ps           none: the address is predecoded a cycle earlier and the
                                                                          walkers stay within 30 um of the table
queue head, through the walker's select, to the watch  +103.4 ps          RTL: the bank decides from its own registers
SRAM's chip enable (17 levels)
pointer chase, watch SRAM output to its own address    +171.4 ps          the SRAM interface registers stay in the channel west of
                                                                          each macro, which faces them
====================================================== ================== ========================================================

On the worst path both registers are ungated, and the launching one is clocked at 305.6 ps late and the capturing one at 237.0 ps early. Their late arrivals differ by 24 ps, and on-chip variation over the unshared part of the tree takes the rest. The tree is therefore kept short and balanced, and no skew is used on purpose. No path is given a multicycle or false path.

The queue-head path has slack at 950 MHz, but it runs from a watch bank's queue head into the walker's select of a visit slot by its tag and back into the bank's port decision, so its length depends on where both units are placed. In release 1.2's ECO, which placed the new logic apart, it was 985 ps short before repair. The bank therefore keeps what the decision needs in its own registers, as the Microarchitecture document describes for the watch bank queue, and the walker's select is left out of the cycle. The register must equal the select in every cycle in which the bank uses it, through stalls, flushes, resets and scan, which the RTL asserts in simulation on every bench run. Every bench figure must stay as it was, and the port values of every bench run are compared cycle by cycle with release 1.2's RTL.

A release that these fixes leave short may move a decode a stage earlier from values known a cycle before, or copy a register near its consumers. A copy takes its original's reset and enable, is kept apart in synthesis, and is checked as the queue-head change is. After a scan shift every flop holds an arbitrary value, so functional use resumes only after ``rst_n`` and ``presetn`` have both been asserted for their minimum length, as after power-up.

Clock tree and gates
~~~~~~~~~~~~~~~~~~~~

The tree is built as in section Clock tree with gates. Then each gate's leaves are compared at SS with the mean of the ungated registers of ``clk``, and a gate whose leaves arrive more than 20 ps early gets a BUFx2 (LVT) on its clock input, about 15 ps at SS, and is measured again, up to three times. One buffer adds less than twice the tolerance, so it cannot take a gate from early past late. Timing repair runs after this step, because the buffer costs hold on paths into the gate's flops and setup on paths out of them, while the gate's own enable gains the same time. A gate whose leaves arrive more than 20 ps late is not buffered. Routing moves arrivals again, so the routed layout is measured too, and the record lists every gate still outside 20 ps at SS or FF as a miss. The record gives the mean arrival of gated and ungated leaves by unit at SS and FF.

Spare cells and routing
~~~~~~~~~~~~~~~~~~~~~~~

The spare cells of release 1.2, 48 clusters of the same twelve cells, are placed by the flow's placement stage, after the clock gates are set beside their flops and before the tree, with every other cell held while they are legalized. Their tie nets and inputs are routed with the block. No spare flop is a clock sink, because its clock pin is tied, and the scan rule, the floorplan check and the chain trace allow exactly the tied spare flops off the chains (Integration notes, section Spare cells). An ECO that puts a spare flop to use connects its clock pin to the nearest leaf net of the tree and repairs setup and hold around it. An ECO on this layout uses the spares and places no new ones.

Global routing is judged by one measure in every run: the gcell edges over capacity that the router reports after the repair at global route, before detailed routing, with the tracks over. Speed-1 left 24 edges, one track each, 19 of them along x = 121.4 um between y = 67 and 86 um, where walker cells meet the clause banks' interface, and detailed routing was clean. The aim is none, and a run that leaves some names the region and its cause.

Power
~~~~~

Speed-1 measured 55.1 mW on the workload with the bench at 1.0526 ns, against 54.1 mW for release 1.2 at 850 MHz, because 46.5 mW of it is the SRAMs' stated power and views, which the clock does not change. The goal of 80 mW holds for both configurations, and the static IR drop (1.56% in release 1.2) stays well under 3%. The figure is the bench's workload at 475 visits per 1,000 cycles. At the specification's 1,500 the logic and the SRAM accesses would draw more, and the goal would have to be judged again.

Compact outline
---------------

The compact outline is release 1.4 of the block, a derivative for the 32-engine array. It keeps the RTL, the function and every bench figure of release 1.3 and is built for the product's 850 MHz on a smaller outline, sized for 70% utilization at release 1.3's measured areas. The limits are the product's but for the outline goal (``die_area_um2`` at most 39,600 um2), and the configuration ``bcp_engine_compact`` judges the layout. The standard outline stays buildable from the same checkout (``OUTLINE=standard``), and the flow builds each outline in a folder of its own.

Outline
~~~~~~~

Release 1.3 measured 17,496 um2 of standard cells (taps aside) and 8,427 um2 of macros. At 70% these need 37,033 um2 of core less the keep-out. With the core 2.16 um inside the die, the keep-out's 775 um2 inside the core and the ratio 1.4:1, the core is 230.1 x 164.3 um. Snapped to the placement grid and the rows, the die is 234.576 x 168.48 um (543 pitches of 0.432 um, 78 rows of 2.16 um), 39,520 um2 at 1.392:1, and the core is 230.256 x 164.16 um. At release 1.3's areas the floorplan check then measures 70.0%, against 59.8% on release 1.3's own outline. The floorplan check holds the compact outline with a ceiling of 76%, which leaves the flow room for the tree, hold buffers and repair above the 70% at which the outline was sized. The specification's 52% applies at RTL freeze, which the standard outline met (51.9% on the first routed layout). The compact outline departs from it on purpose, as its limits' outline goal states, and the floorplan check's ceilings are 65% on the standard outline and 76% on the compact one.

================================ ===================== =====================
Figure                           Standard (1.3)        Compact (1.4)
================================ ===================== =====================
die                              253.584 x 181.44 um   234.576 x 168.48 um
die area                         46,010 um2            39,520 um2
core less keep-out               43,374 um2            37,025 um2
macro slot width                 36.90 um              33.74 um
channel west of each macro       16.18 um              13.02 um
logic band height                88.7 um               75.8 um
================================ ===================== =====================

Macro slots and channels
~~~~~~~~~~~~~~~~~~~~~~~~

The macro band keeps its six slots along the north edge, west of the keep-out, in the order C0, W0 over W1, C1, C2, W2 over W3, C3. The keep-out starts at x = 204.576 um, so a slot is 33.74 um wide. A macro and its two halos take 20.72 um, which leaves a channel of 13.02 um on the west side of each macro, where its pins are. The clause macros reach from y = 79.9 um to 163.9 um, and the logic band below their halos is 75.8 um tall.

A channel holds the SRAM's interface registers and their hold buffers, and then the bank logic that fits beside them. A clause SRAM has about 266 interface flops (address, write data, registered read data and the enables), 97 um2 as scan flops, and about 140 hold buffers of about 11 um2 on its inputs, so they fill about 1.8 um of the 84 um column at 70%. The clause bank's own logic, about 250 um2 after scan, fits in the rest of its channel. A watch pair's two interfaces take about 1.9 um of its channel. The two watch banks' logic (about 1,150 um2 each after scan) is nearly three times what the channel holds at 70% (about 800 um2), so it spills into the logic band under the pair, as in release 1.3. The channel's width is therefore set by routing, not area. Each clause SRAM has about 267 pins on M4 along its 84 um west edge, and M4's 0.048 um pitch gives 1,750 tracks there, so pin access is not tight. The wires between the channel and the logic band run down the channel on M3, M5 and M7 (about 650 tracks in 13 um at release 1.3's reserves) and over the macro on M5 and M7 (about 550 tracks), against about 300 to 450 signals a slot (a clause bank's 128-bit read data and write data with its requests, or two watch banks' entry, insert and unlink traffic). That is under half of the supply.

Wires across the macro field and the logic band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The macros block M1 to M4, so a wire that crosses the band from east to west has only M6. M6 gives 15.6 tracks a micron, of which the straps take about 7% and the reserve 5%, about 1,220 tracks over the band's 88 um. No unit's traffic has to cross the band along it, because the crossbars, the table and the walkers are in the logic band, so M6 over the macros carries only local jogs between a channel and its neighbour.

The logic band carries the crossbars. Across a north-south cut through its middle, with the table in the middle and two walkers on each side, the fetch crossbar's responses cross about twice 2 x 128 bits (the two western clause banks to the eastern walkers and back), the relink crossbar's inserts about 160, the eastern walkers' implication lanes on their way to the implication output at the west end 64, the load port's 128-bit data on its way to the banks on both sides 128, and the trail's dispatch and the table's write ports a few tens, about 1,000 signals in all. M4 (17.7 tracks a micron after its reserve) and M6 (13.9) give about 2,400 tracks over the compact band's 76 um, against about 2,800 over release 1.3's 89 um, so the cut stays at about 42% of its supply. The macros and their halos (about 11,080 um2) do not shrink with the die, so the rows that standard cells can use shrink from about 32,300 um2 to about 25,950 um2, a ratio of 1.24 and not the 1.16 of the cores. The cells fill about 66% of those rows at the expected 17,055 um2 and 67% at release 1.3's areas, against 54% in release 1.3, and the demand on every layer rises by about that ratio, less the shorter wires. Release 1.3 used 59% of M6 in its most crowded region, so the compact layout's M6 there is expected at about 68%, with the most crowded gcells where the walkers meet the clause banks' channels, as in runs speed-1 and speed-2. On the compact outline the placer therefore spreads the cells as evenly as the rows allow (an even target density, where release 1.3 placed to 0.62), so that no bin is packed above the average where the walkers and the crossbars meet (runs compact-1 to compact-4). Those are read from the congestion map of the first compact layout, and any fix goes where the overflow arises, never into a lower reserve than release 1.3's: 0.5 on M2, 0.3 on M3, 0.15 on M4, M5 and M7, and 0.05 on M6. The track figures above use these reserves.

Pins
~~~~

Every pin keeps its edge, its layer and its order along the edge. ``make pin-table`` derives the compact outline's table from the released one with ``scripts/derive_pins.py``: each centre moves in proportion to its edge's length (0.9286 on the west edge, 0.9250 on the south edge) and is snapped to its layer's track, and pins that the scaling brings closer than the released table's least pitch on that edge, 0.096 um or two tracks of M4 and M5, are pushed apart to it in order. The west edge's 164 pins then span 16.6 to 76.3 um, below the macro band, and the south edge's 261 pins span 7.1 to 227.6 um. An edge needs at least 0.096 um a pin, 15.7 um on the west edge and 25.1 um on the south edge. The floorplan check holds every pin to the derived table, to the released table's edge and order, to its layer's tracks, and to two tracks between neighbours. The keep-out's nearest pins are on the south edge, 138 um below it.

Keep-out and the east-most slot
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

C3's east halo ends at x = 204.576 um, the keep-out's west side, and C3 reaches down to y = 79.9 um, below the keep-out's south side at 138.48 um. The area east of C3 and under the keep-out, 27.8 um wide and 58 um tall, holds standard cells. Rows end at the keep-out, as before, and the keep-out blocks M1 to M7, so a wire from that area to the north-east has to go round it. Nothing there needs to, because no pin lies on the north or east edge.

Power
~~~~~

The grid is the same: followpins on M1 and M2, straps on M5 and M6 at a 10.8 um pitch, M8 and M9 at 21.6 um, and the supply pins on M9. Release 1.3 measured a static drop of 1.58% at 53.8 mW at 850 MHz. The compact layout draws the same power from about 14% less area through the same strap pitches. The drop grows with the current a strap carries and the distance to the supply pins, and the first rises as the second falls, so the drop is expected at about 1.6 to 1.9%, under the 3% limit.

Timing, hold and the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout is built for 850 MHz: ``OUTLINE=compact``, the flow's default outline from release 1.4 on, sets ``GRADE`` to 850, so the repair and the SLVT share that the 950 MHz grade needed are not carried. ``OUTLINE=standard`` still builds release 1.3's outline for 950 MHz. CI places both outlines, holds each to its floorplan check, and runs the early sign-off of ``bcp_engine_compact`` at 850 MHz on the compact placement and of ``bcp_engine_950`` on the standard one. Release 1.3's layout had +173.6 ps at SS at 850 MHz. Wires in the compact outline are about 7% shorter, and cells are denser, so the placer's detours and the repair's buffers set the slack more than the distances do. Shorter wires leave less delay on short paths, so hold repair at FF may add buffers, mainly at the SRAM inputs and on scan paths, and those go into the channels.

Clock nets are routed on M4 to M7 only, whose resistance (about 0.02 ohm a micron of track) the tree builder and the estimates assume. On M2 and M3, whose resistance is 2.4 and 1.9 times M5's, the long gated nets of the compact layout came out some 50 ps later than estimated, and 117 gates were more than 20 ps late after routing (run compact-2). The gated branches are balanced at SS after the tree, on the placement's parasitics, and again after global routing on the routes' parasitics, before the repair at global routing, so that setup and hold repair follow every change. A gate whose leaves arrive more than 20 ps before the ungated mean gets a BUFx2 (LVT) on its clock input, at most three in each pass. A gate whose leaves arrive more than 20 ps after the mean has its clock input moved up to the input net of the tree buffer that drives it, at most twice in each pass, which takes one buffer's delay (about 20 to 30 ps at SS) off its branch, and a move that overshoots is then buffered as an early gate. Each step is measured before the next. A delay at SS is about 1.6 to 2 times the same delay at FF, so a branch within 20 ps at SS is within about 12 ps at FF, and the balance is judged at SS. The routed layout is measured at SS and FF by ``make clock-arrivals``, and any gate outside 20 ps at either corner is a miss of the release. Release 1.3's routed layout had its gated leaves +1.9 ps from the ungated mean at SS, with two gates 23.7 and 23.0 ps early (run release-1.3).

Scan and spare cells
~~~~~~~~~~~~~~~~~~~~

The 16 chains keep their flops (1,463 or 1,464 each), stitched by location as before. The spare cells keep release 1.3's 48 clusters of the same cells, on a grid of 8 by 6 tiles of 28.8 x 27.4 um over the smaller core (release 1.3: 31.2 x 29.5 um), so every point of the standard-cell area is within about 20 um of a cluster, against 23.3 um in release 1.3. The tile in the eighth column of the sixth row has no free site, because C3's halo and the keep-out fill it, so its cluster takes the free point nearest the tile's centre within half a tile around the tile, under the keep-out.

Cell area by class
~~~~~~~~~~~~~~~~~~

The account of release 1.3 is from its layout rebuilt from commit 2850399 (final DEF, ``scripts/area_classes.py``), which has release 1.3's 131,040 placed cells. The derivative's is the expectation for an 850 MHz build, with the 950 MHz grade's upsizing and part of its repair left out.

================ ============================ ==========================
Class            Release 1.3 (um2, cells)     Compact, expected (um2)
================ ============================ ==========================
logic            7,477.6 (94,493)             7,200
flops            8,564.8 (23,422)             8,565
clock tree       531.7 (1,948)                520
hold buffers     69.1 (1,084)                 90
repair buffers   772.6 (9,517)                600
spares           80.5 (576)                   80.5
total            17,496.3 (131,040)           17,055
taps             194.9 (6,684)                170
================ ============================ ==========================

Flops are about half of the cell area and do not change with the clock, so the derivative's area is about release 1.3's. At 17,055 um2 the floorplan check measures 68.8% on the compact outline.

Hand-back queues in SRAM
------------------------

Release 1.5 is an area-recovery derivative of release 1.4 for the 32-engine array. It keeps the function, the cycle behaviour at the ports and every bench figure, and moves each walker's hand-back queue from flops into one of the kit's small single-port SRAMs, fakeram_32x46 (32 words of 46 bits, 6.08 x 11.2 um, 100 pins on its west edge on M4, a typical view only). The block is then built on a smaller compact outline, sized for 70% at the new areas. The limits are the product's but for the outline goal (``die_area_um2`` at most 37,900 um2) and the queue SRAM's power for static IR drop (4 mW, as for a 256x64), and the configuration ``bcp_engine_handback_sram`` judges the layout at 850 MHz. Release 1.4 and the earlier releases rebuild from their own commits.

In release 1.4 each walker holds its 32-place queue (4 x ``VISITS``) of 39-bit entries (head, blocker, clause, slot) in 1,248 flops behind 32 clock gates, about 5,000 flops in the block. Only the first entry is read, through a 32-to-1 select from the read pointer, and that select starts seven of release 1.4's ten worst paths (walker ``handback_read`` to ``local_op``). The depth is the proven bound of the Microarchitecture document's section on the hand-back queue and stays. Hand-backs are rare on the workload (0.0002 of visits), so the queue is nearly always empty or holds one entry.

Queue structure
~~~~~~~~~~~~~~~

The queue stays inside ``bcp_walker`` as ``bcp_handback_queue``, which holds the front registers, the write buffer, the counts and the SRAM wrapper ``bcp_sram_32x46``. The wrapper has its own chip-enable clock gate, like the other SRAM wrappers. Entries are kept in age order in four places:

================ ======== ===================================================================
Place            Entries  Contents
================ ======== ===================================================================
front registers  2        ``front[0]`` and ``front[1]`` with a valid bit each; ``front[0]``
                          is always the oldest entry
read in flight   0 or 1   the SRAM word read in the previous cycle, on the macro's output
SRAM             0 to 32  words between the read and write pointers (five bits each)
write buffer     0 to 2   pushes waiting for the port, younger than every SRAM word
================ ======== ===================================================================

The count of all entries (0 to 32) is kept as before. The walker's empty tests for a new list and for idle use it unchanged, because the depth proof rests on them. The walker takes an entry into the ring, or keeps one at a flush, only when ``front[0]`` is valid, and reads the entry from ``front[0]`` with no select.

Take, push and refill
~~~~~~~~~~~~~~~~~~~~~

Each cycle the queue applies these rules, in this order:

1. A take or a keep removes ``front[0]``.
2. The places left in the front are filled in age order from ``front[1]``, the read data of the previous cycle's read, the write buffer's oldest entry (only when no word is in the SRAM), and a new push (only when no word is in the SRAM, none is being read and the write buffer is empty). An entry that finds no free place stays where it is, or a push joins the write buffer.
3. A read of the oldest SRAM word is issued when the SRAM holds a word and the front will have at most one valid entry at the end of the cycle. Every take or keep with words in the SRAM issues one at once. The data is on the macro's output only in the cycle after the read, because a later access changes it, so it is captured into the front in that cycle.
4. The port serves the read first. When no read is issued, the write buffer's oldest entry is written to the SRAM if the front is full or a word is still in the SRAM.
5. A push that arrives while the write buffer is full takes the port for the buffer's oldest entry, and the read waits one cycle.

The bank pushes at most every other cycle, and its credits keep the count at 32 or less, so the buffer of two never overflows: a push that finds it full always frees a place by rule 5. A push and a take in one cycle at a count of 32 leave the count at 32. The buffer's depth follows from the push rate. A read holds the port in a cycle, and pushes come at most every other cycle, so two places hold the pushes of any two cycles of reads, and a third push in a run of reads takes the port (rule 5). A deeper buffer only delays that cycle and does not remove it, because the limit is the port itself.

With these rules the first entry comes no later than in release 1.4 while the SRAM holds no word or the port has time for both the reads and the writes. A push into a queue with fewer than two entries, or with two entries and a take, goes straight to the front and is first in the next cycle. A take at three entries or more reads the next SRAM word in the same cycle, and that word is in ``front[0]`` two cycles later, when the entry that was in ``front[1]`` has been taken. Takes can therefore follow each other in every cycle, as in release 1.4.

While words are in the SRAM, every take costs a read and every push a write, and the port serves one access a cycle. Takes and pushes together at more than one a cycle therefore fall behind once the write buffer is full, and rule 5 then delays a read. A delayed read can leave ``front[0]`` empty in the next cycle while the count is not zero, and every later entry then comes one cycle later than in release 1.4, so the delay grows by up to one cycle a push for as long as the rate lasts. This needs takes in at least two of every three cycles with a push every other cycle and words in the SRAM (for example a full queue taken at that rate while the bank keeps handing back). ``front[0]`` is empty with a nonzero count only in the cycle after a rule-5 cycle, and the queue's testbench checks that. The workload does not reach the SRAM at all, so the bench figures and the ports' cycle traces are expected to equal release 1.4's. That is claimed only for runs that never reach the SRAM.

The port schedule for a push during takes (the design review's finding Q2), with the queue at three entries (A and B in front, C in the SRAM):

===== =============================== ========== ===================================
Cycle Event                           Port       Front at the end of the cycle
===== =============================== ========== ===================================
t     take A, push D                  read C     B (D in the write buffer)
t+1   take B                          idle       C (read data), D (from the buffer)
t+2   take C, push E                  idle       D, E
t+3   take D                          idle       E
===== =============================== ========== ===================================

Each entry is first in the same cycle as in release 1.4. With five entries or more, C and the entries after it come from the SRAM, the port reads in every cycle of the run of takes, and D and E wait in the write buffer. A push in the fifth cycle of such a run finds the buffer full, and rule 5 delays that cycle's read.

Resets and scan
~~~~~~~~~~~~~~~

A core reset clears the valid bits, both pointers, the count, the write buffer's count and the read bit. The SRAM's words are not cleared and keep what they held. No word is read after a reset before it is written, because a read is issued only for words between the pointers. The chip enable is held low while the reset is asserted.

In scan shift the wrapper's clock gate is open (``scan_en``), and the macro sees chip enables and addresses from the shifting flops, so its words can change. The front registers, the write buffer and the pointers are on the chains. After a shift both resets are applied, as for the rest of the block, and the words are again unreachable.

The four-state reset simulation starts with the SRAM's words unknown. After the reset the front registers' data may still be unknown, but every use of it in the walker (the take, the keep link and the ring's slot fields) is qualified by the valid bit of ``front[0]``, which the reset clears, so no control output is unknown. The chip enable is low during the reset, so the macro sees no unknown address or write enable.

Area
~~~~

The account is release 1.4's measured area by class against an estimate for release 1.5. A walker loses 1,248 scan flops (455 um2), 32 clock gates (9 um2) and the 32-to-1 select of 39 bits with its write decode (about 140 um2). It gains the front registers, the write buffer, two pointers, the counts and the read bit, about 170 flops (62 um2), their selects (about 25 um2), the wrapper's clock gate, and hold buffers on about 47 SRAM inputs (about 10 um2).

================ ======================== ================================
Class            Release 1.4 (um2, cells) Release 1.5, expected (um2)
================ ======================== ================================
logic            7,584.1 (96,125)         7,110
flops            8,558.8 (23,422)         6,990 (about 19,100 flops)
clock tree       483.0 (1,592)            445
hold buffers     97.6 (1,549)             140
repair buffers   781.9 (10,057)           750
spares           80.5 (576)               80.5
total            17,586.0 (133,321)       15,515
taps             185.4 (6,358)            175
================ ======================== ================================

About 2,070 um2 of standard cells are recovered, a little above the 1,500 to 2,000 um2 that the design review's finding Q4 states, for 272 um2 of new macro area (4 x 68.1 um2).

Outline
~~~~~~~

At 70% by the plan's measure, 15,515 um2 of cells and 8,699 um2 of macros need 34,591 um2 of core less the keep-out, and 35,366 um2 of core with the keep-out's 775 um2. At 1.4:1 the core is 222.5 x 158.9 um. With the core 2.16 um inside the die and snapped to the placement pitch and the rows, the die is 226.8 x 164.16 um (525 pitches of 0.432 um, 76 rows of 2.16 um), 37,231 um2 at 1.382:1, which leaves 669 um2 below the goal. The outline is fixed from the areas measured on the first placed layout, at 70% by the same measure. If the cells come out larger, the die keeps its 76 rows and is widened, because a 77th row alone would pass the goal: at 76 rows and 534 pitches (230.688 x 164.16 um, 37,870 um2) the outline holds up to 16,086 um2 of cells at 70%. The floorplan check holds the outline with the compact outline's ceiling of 76%.

The macro band keeps its six slots between the core's west edge and the keep-out, now (196.8 - 2.16) / 6 = 32.44 um wide with an 11.72 um channel west of each macro, and the logic band under the clause SRAMs is about 71.4 um tall. At release 1.4's reserves a channel gives about 585 tracks and the routes over its macro about 550, against 300 to 450 signals a slot, and the band's north-south cut gives about 2,260 tracks on M4 and M6 for about 1,000 signals.

The block now holds twelve SRAM macros where the requirements describe eight. The four queue SRAMs are the reason for the release, and they are counted in the outline, the macro checks, IR drop at 4 mW each and the hand-off views. The pins come from the released table by ``make pin-table``, scaled to the new edges, with their edges, layers and order kept.

Queue SRAM places
~~~~~~~~~~~~~~~~~

Each queue SRAM is placed in the logic band beside its walker's cells, in R0, so that its pins face west towards the queue logic, with 2 um halos. Its 100 pins lie on a 9.6 um span of its 11.2 um west edge, every other M4 track, and leave westwards on M4 (233 tracks over the edge). The channel west of it holds the front registers, the write buffer and the hold buffers, about 100 um2 in all, which at 70% fill a strip about 13 um wide along the macro. The walkers are placed by the placer, without fences, so the SRAMs are placed at the medians of their walkers' cells on a first placement without the queues' flops, and moved to the nearest place under an M9 strap pair. A first placement without fixed queue SRAMs is not possible, because the macros need places before the placer runs, so the first layout uses release 1.4's walker medians, and the places are read again from it. That first layout (run sram-1) placed each queue's own cells between its walker and its watch bank's logic, 30 to 50 um from the walker's median, so each queue SRAM now sits about 3 um east of its queue's cells there, and walker 2's lower, out of the strip under the macro band (Layout flow document, section Floorplan).

Power
~~~~~

The queue SRAM's supply rails run east to west on M4. At 11.2 um tall it meets only one or two of the core grid's M6 straps (10.8 um pitch), and at 4 mW the drop between M9 straps would be 40 to 50 mV against the 21 mV that 3% allows (the design review's finding Q3). Each queue SRAM therefore has a macro grid of its own: M5 straps at 2.16 um over its M4 rails, as for the bank SRAMs, and M6 straps at 2.16 um across it, joined to M5 below and to the M9 straps above. Each is placed under an M9 strap pair (1.6 um straps, 1.6 um apart, every 21.6 um), so that its current reaches M9 over a few microns.

The 3% limit covers the whole path from the supply pins to a macro's rails, so the local path must fit into what the grid's own drop leaves. Release 1.4 measured 1.84% (12.9 mV) at 53.8 mW. The four queue SRAMs add 16 mW to the IR run, 1.3 times the current, so the grid's drop is expected at about 15 to 17 mV if it scales with the total, which leaves about 4 to 6 mV for the path from the M9 pair to a queue SRAM's rails. Scaled from the 40 to 50 mV of a single M6 strap over 10.8 um to a path of about 3 um with two or three straps of each net, that path takes about 4 to 5 mV, so the total is expected at 19 to 22 mV, at the limit. The drop at each queue SRAM's pins is therefore read from the first placed layout beside the block's worst figure. If it is short, the queue SRAMs move to where the grid's drop is lowest, or their straps are widened.

Timing and hold
~~~~~~~~~~~~~~~

The read data reaches the front registers through a three-way select after the macro's 240 ps clock to output, well within the period. The chip enable, write enable and address come from the take decision, which starts at the walker's ring count and chase state, and the write data comes from the write buffer's registers, so they meet the macro's 55 ps setup with margin. At FF the registers' 30 to 40 ps clock to output misses the macro's 55 ps hold on every input, so about 47 inputs a queue SRAM get hold buffers, two or three each, in the channel west of the macro. The macro's clock pin hangs on the register tree, like the bank SRAMs'.

Approved cells
--------------

A script builds the approved cell list from the installed kit at build time. It removes every xp33 cell, every SLVT flop, latch and clock gate, and every AND-OR or OR-AND cell (inverting, non-inverting or compound) in which either transistor network has a series stack three high, with the stack height computed from the Liberty function. NAND and NOR gates are not in the rule. SLVT combinational cells stay, at most 35% of instances. Synthesis and every later stage take the removed cells as dont-use, and an audit counts them in any netlist.

Floorplan
---------

Utilization is (standard-cell area + macro area) over (core area - keep-out), 52% at RTL freeze. The outline is a rectangle about 1.4:1, wide. The first cut, from about 7,700 um2 of cells and 8,427 um2 of macros, is about 212 x 151 um, and the die is resized at RTL freeze from the measured area.

The RTL is frozen at commit 6daf96e. The first routed layout (run route-1) measured 14,095 um2 of standard cells, taps and fillers aside, and 8,427 um2 of macros. At 52% these need 43,311 um2 of core less the keep-out. With the core 2.16 um inside the die on every side, the keep-out's 775 um2 inside the core and the ratio 1.4:1, the die is 253.62 x 181.16 um, snapped to 253.584 x 181.44 um (587 placement pitches of 0.432 um, 84 rows of 2.16 um). That is 46,010 um2 of die at 1.398:1, and the routed layout on it measures 51.9%. The outline stays frozen for every later change, which may raise the utilization above 52%. The floorplan check holds the outline and a ceiling of 65%, which leaves the placer room for the clock tree, the hold buffers and timing repair.

- A macro band runs along the north edge, with six slots west of the keep-out: C0, the pair W0 over W1, C1, C2, the pair W2 over W3, C3 (C is a 256x128 of 16.72 x 84 um, W a 256x64 of 16.72 x 42 um). The macros are placed in R0 or MX, so every macro's pins face west, and each slot has a channel on its west side for the SRAM interface registers and their hold buffers. Halos are 2 um. M5 to M7 route over the macros, which block M1 to M4.
- A logic band runs along the south edge: the assignment table in the middle, two walkers on each side within about 30 um of it, the crossbars between the table and the macro band, the trail and the decision and implication registers at the west end.
- The keep-out is the 30 x 30 um north-east corner, a placement blockage and a routing blockage on M1 to M7. M8 and M9 straps pass over it.
- The decision and implication ports are on the west edge. The load port, APB and the test ports are on the south edge, and ``clk`` enters in the middle of the south edge.

Power
-----

M1 and M2 carry the followpins, M5 and M6 the straps, M8 and M9 power straps only, and the block's supply pins are on M9. Each SRAM gets a macro grid on M5 over its M4 rails. Static IR drop is at most 3% per rail, judged with 6 mW for each 256x128 and 4 mW for each 256x64 SRAM. Signals route on M1 to M7.

The block's power on the workload at 850 MHz, with extracted parasitics at the typical corner (TT, 0.7 V, 25 C), is at most 80 mW. This is the project's own goal for the gated release, not a limit of the specification, and it is judged by the sign-off power check on the bench's sustained workload. Release 1.0 measured 92.2 mW: 59.5 mW in the SRAMs (40.0 mW of it the specification's SRAM powers, which the workload does not change, and 19.5 mW from the macro views, nearly all of it clock), 22.3 mW in flops, 8.6 mW in the clock tree and 1.9 mW in other cells. An ungated flop takes about 0.95 uW on the workload whether it is written or not, and a gated flop about a twentieth of that. The budget below follows from the gated share of each unit and the enables' duty above, with the rest of each unit's flops still on the free clock.

======================== ============ =============== ============ ============
Part                     Flops        Gated (planned) 1.0 (mW)     Budget (mW)
======================== ============ =============== ============ ============
walkers                  12,652       about 11,000    12.8         3.0
watch banks              4,412        about 4,000     4.5          1.2
clause banks             1,656        about 1,400     1.8          0.6
trail                    1,340        about 1,000     1.3          0.5
implication output       1,027        800             1.0          0.4
registers                642          480             0.7          0.4
assignment table         1,360        1,280           0.1          0.1
load port and the rest   about 200    0               0.2          0.2
clock tree and gates     563 cells                    8.6          5.0
other cells                                           1.9          2.0
SRAM views                                            19.5         6.0
SRAM powers as specified                              40.0         40.0
total                                                 92.2         59.4
======================== ============ =============== ============ ============

The margin between the budget and the limit covers the gates' own clock power, enables that are open more often than estimated, and hold buffers. The workload reaches about 0.48 visits a cycle. At the specification's 1.5 visits a cycle the chip enables of the watch SRAMs would be high in nearly every cycle and those of the clause SRAMs in about 40%, and the total would rise to about 66 to 71 mW. The SRAM figures rest on the macros' typical views and are estimates. The 40.0 mW of specified SRAM power is added by the sign-off power check to the views' own power, which also charges the macros, so the SRAM share is counted twice over, and that is kept as it is to stay on the safe side. The release run of the gated RTL (run release-1.1, commit d06c514) measured 54.0 mW: 40.0 mW of specified SRAM power, 5.9 mW from the macro views, 3.7 mW in the clock tree and 0.4 mW in the gates, 2.5 mW in flops and 1.5 mW in other cells.

Verification
------------

The reference model and this specification come before the RTL. Murphi models of the relink and fetch messages and of the walker and bank pipeline run under ``make model``. The self-checking testbench is written from the Interface document and checks against the model. Its runs and what each covers are listed in the Verification document, and the design review's findings are mapped to tests in the Design review document.
