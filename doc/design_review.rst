Design review
=============

The plan was reviewed eight times, by reading only, against the requirements. The first review covered ordinary operation, limits, errors, mode changes and the budgets (R1 to R16). The second worked six cases through the protocol and the throughput budget (S1 to S6). The third reviewed the change of the third throughput attempt (T1 to T8), the fourth the clock gating of release 1.1 (G1 to G11), the fifth the ECO of release 1.2 (U1 to U10), the sixth the 950 MHz grade of release 1.3 (V1 to V16), the seventh the compact outline of release 1.4 (C1 to C7), and the eighth the hand-back queues in SRAM of release 1.5 (H1 to H5, with Q1 to Q4, E1 and E2 from the first reading of that release's plan). Every finding held for the plan as first written, and the plan and this specification were changed to fix it. No requirement was eased. The last column names the bench run (``+test=NAME``), model or sign-off item that covers the case. Every bench run named there exists and passes on the RTL of commit a8345ff, the named ``dir_`` cases pass in both simulators on the RTL of commit a344f02, and both protocol models pass. The goal of R4 is missed. R15 and R16 are covered by the whole sign-off run route-3 (commit 46b924f), which passes both.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Two relinks into one bank read the same packed head row and write it back in turn, so the second write restores the old head and the first new entry is lost. An insert and an unlink that share an entry row lose a write the same way.
     - high
     - Every read-modify-write of a watch row is atomic at the bank's port. The RTL runs each one as an uninterrupted burst of the port.
     - ``relink``: ``dir_head_row_two_inserts`` (three relinks onto one head row, four relinks whose free slots share rows with the unlinked entries) and ``dir_entry_row_insert_unlink``. Pipeline model: no read-modify-write is lost.
   * - R2
     - List F is head, A, B. B's visit finishes first and unlinks B, then A's unlink writes the head from its old copy and points it at a freed slot.
     - high
     - Visits of one walker retire in list order, and an unlink rewrites the last kept entry.
     - ``directed``: ``dir_out_of_order_retire``, list F of each bank with out-of-order completion. Pipeline model: retirement order.
   * - R3
     - A watch relinked to R is tested while R is unassigned. R becomes false and its walker reads head(R) before the insert's head write, so the watch is never visited for R.
     - high
     - The target bank decides in the head-write cycle from its record of head reads. If head(R) was read since R's dispatch, the watch is handed to R's walker.
     - ``relink``: ``dir_handback_window_sweep``, an assign of R at offsets 0 to 27 after the relinking assign, each followed by an assign that must find the watch, and ``dir_unassign_clears_head_record``. Message model.
   * - R4
     - Implications round the controller cost about 14 cycles a level, and the planned workload then gives at most 0.92 visits a cycle. Relinks of six or more port accesses cap the four ports near 1.1.
     - high
     - Implied literals are fed back inside the engine, free lists are flops, a half-filled row register saves a row read, unassign carries two variables. The estimate gives 0.58 visits a cycle at eight visits in flight, so the target of 1.5 is still missed (see the Throughput document).
     - ``workload`` prints ``watch_visits_per_kcycle``; the specification's goal ``bench_watch_visits_per_kcycle`` is open.
   * - R5
     - 512 heads leave 364 entries a bank. A database near the raw capacity overfills a bank once relinks drift, and the workload stops on the free-list error.
     - high
     - The usable capacity keeps a reserve of 72 entries a bank, the load program balances the banks, and the workload runs at the usable capacity.
     - ``errors``: a full bank, second candidate, ERROR lane. ``workload``: fewest free entries of every bank.
   * - R6
     - A walker waits to hand a watch to a walker whose input is full, while that walker waits on an insert queued behind the first one, or on a clause lock it holds.
     - high
     - Hand-back queues are served before trail dispatch and sized for every visit in flight, inserts are sent against credits, and the clause lock is released at the swap whatever the insert's outcome.
     - ``relink``: 40 literals of one bank back to back, then 160 at once. Message model: deadlock.
   * - R7
     - After a conflict the controller sends flush, unassigns and a fence within the drain. Emptying the queue drops them, and the fence never returns.
     - high
     - A flush drops only what was accepted before it, answers dropped fences, drains to a safe point and ends with its own marker.
     - ``directed``: conflict, flush, unassigns and a fence within the drain, and ``dir_flush_drain_implications``.
   * - R8
     - A core reset between the writes of one relink leaves a watch in no list or two, and the ports reopen on that database. An idle engine takes a load beat and an assign on one edge.
     - high
     - A core reset enters the load state and invalidates the database. ``dec_ready`` is low there and ``ld_ready`` is high only there.
     - ``reset_core``: reset at each cycle of a relink, then reload; an assign and load beats held together.
   * - R9
     - ``rst_n`` falls inside a cycle and registered readies stay high to the next edge, so a command and a load beat are lost. An APB read during core reset stalls the bus.
     - high
     - Readies are gated by the asynchronously asserted reset. An APB access that meets a core reset ends with ``pslverr``. ``rst_n`` lasts at least 40 ns.
     - ``reset_core``, ``reset_apb``, ``reset_both``.
   * - R10
     - The first wording of the approved-cell rule keeps OAI31xp67 and the compound O2A1O1Ixp5 and A2O1A1O1Ixp25.
     - high
     - The stack height is computed from each cell's Liberty function, compound forms included.
     - ``make test-cells``: the known cases, and the audit failing on a netlist that holds OAI31xp67.
   * - R11
     - The relink writes half a row at cycle 11 without a read, and tests the candidate at 7 although the row arrives at the end of 6, so the relink takes 13 to 14 cycles.
     - medium
     - The clause fetch is issued with the blocker check and the entry is written from the half-filled row register. The relink ends at cycle 12.
     - ``directed``: one relink adds at most 17 cycles before its fence (1 + 13 + 3).
   * - R12
     - No path carries the rewritten clause row to another bank, nor the insert's outcome back to the source walker.
     - medium
     - The clause bank keeps each locked row and applies a swap command. The relink crossbar returns committed, handed back or no space.
     - Message model. ``relink`` (``dir_clause_lock_two_walkers``) and ``errors``.
   * - R13
     - A bank index of ``{var[0], neg}`` sends 91% of false literals to two banks under a negative-first controller.
     - medium
     - A literal is ``{neg, var}``, so its bank is ``var[1:0]``.
     - ``directed`` and ``workload``: ``BANK_VISITS0`` to 3.
   * - R14
     - The kit's SRAM models OR a write into the old row and drive X when disabled, so one idle cycle wipes the chased pointer in simulation.
     - medium
     - The wrappers are simulated with plain-write models, and the chased pointer is registered across idle cycles.
     - Every run; ``directed`` with 200 cycles of ``imp_ready`` low.
   * - R15
     - The SRAM figures quoted as derated were the raw typical ones, and at FF the interface registers miss the 55 ps hold on about 850 SRAM inputs.
     - medium
     - The budget uses 240, 55 and 55 ps, and the hold buffers are in the cell estimate and the channels.
     - FF hold slack in the whole sign-off run: route-3 meets hold at every corner (+12.8 ps at FF), SRAM inputs included.
   * - R16
     - With the trail in the north-west and the clock entering mid-south, the ``ld_ready`` path has 24 ps left with LVT clock cells.
     - medium
     - Port budgets count from the mean clock arrival, port registers are clocked near the mean, and the clock tree uses LVT cells.
     - Port skew and port slack in the whole sign-off run: in route-3 the port registers lie within 15.7 ps of the mean arrival, and every port path meets setup and hold.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Clause (!a, !b, d) is watched at !a and !b with blocker d. Assigns of a, b and d as three levels are dispatched back to back, d is written before the blocker checks, and both visits skip the clause. Undoing level 3 leaves the clause with two false watches, and a later conflict is missed.
     - high
     - An ASSIGN with the new-level bit waits until the engine is quiescent. Assigns of one level may still overlap.
     - ``directed``: (!a1, !b1, d1) decided level by level.
   * - S2
     - Implications sent between a flush and its marker are taken as stale, but they stay in the table, so later visits skip clauses on a variable without a reason.
     - high
     - The specification says that these implications have changed the table and that the controller must unassign them with the level it undoes.
     - ``directed``: flushes at 12 offsets into a chain of 40, stale implications unassigned, and ``dir_flush_drain_implications``, where every stale implication must be found in the table.
   * - S3
     - With (!a, b) and (!b, c), assign a then fence. The implied b queues behind the fence, which either blocks it or answers before c.
     - high
     - Implied literals dispatch ahead of queued commands, and a fence is answered only when the engine is quiescent. A DEFERRED literal needs PROPAGATE and another fence.
     - ``directed``: the marker after b and c. ``errors``: DEFERRED, then PROPAGATE.
   * - S4
     - A watch handed back to R's walker must stay on R, but its insert into R's list is handed back again, and this repeats until R is unassigned.
     - high
     - A keep insert links the watch into R's list after R's current visits retire, and is never handed back. A flush links pending hand-backs the same way.
     - ``relink``: the sweep with the other watch unassigned, true and false, ``dir_handback_no_livelock``, ``dir_keep_after_unlink_order`` and ``dir_keep_ahead_of_walk``. Message model and pipeline model.
   * - S5
     - Two walkers read x as unassigned in one cycle and write x and !x in the next, and both leave as implications.
     - high
     - Same-cycle writes have a fixed priority (trail, then walkers 0 to 3), and each later one is compared with the table and the earlier writes, so it becomes a drop or a conflict.
     - ``directed``: opposite implications from two walkers at offsets 0 to 5.
   * - S6
     - The throughput budget of R4 counts the walking and the fence of a decision but no cycles for the UNASSIGN commands that follow every conflict, each of which waits until the engine is quiescent, and it names no workload on which the 1.5 visits a cycle are measured. On a backtrack that undoes 37 variables the 19 commands cost more than the fence, so the budget overstates the rate.
     - medium
     - The workload is fixed (random 3-SAT near the threshold at the usable capacity, solved to the end by a controller in the bench), UNASSIGN carries two variables, and the cycle model counts the flush turnaround with its UNASSIGN commands (Throughput estimate, section Bounds and estimate).
     - ``workload``: ``FIGURE watch_visits_per_kcycle``, and the cycle model's flush column. The outcome is a miss: the model gives 577 visits per 1,000 cycles at eight in flight, of which 13.1 cycles of a decision's 107 go to the flush and its UNASSIGN commands, and the RTL of commit 6daf96e measures 308 (run throughput-1).

Third review
------------

The third review covered the change of the third throughput attempt, in which the target bank answers an insert in the cycle in which it wins the port and completes the insert alone, so that a relink frees its walker slot at cycle 10 (plan, Protocol rules and the relink schedule). It was made by reading only, from the requirements and the changed plan, and it worked cases through the relink, the hand-back and keep insert, flush, fence, unassign, reset, and the timing and area of the answer path. The plan was fixed for each finding before the RTL. A finding whose covering test does not exist yet says so.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The bank port table gave 2 to 3 accesses an insert and 3.3 a relink, but an insert is a head read, an entry write and a head write, 4 with a row read. With the plan's own mix the four ports then carry less than the 1.5 visits a cycle that the goal needs, and the plan's figure of 577 to 593 did not say that it counts visits per 1,000 cycles of the whole engine.
     - high
     - The table gives 3 to 4 accesses an insert and the measured 3.59 a relink, which bounds the engine at 1.50 visits a cycle. The burst uses consecutive port cycles, so no cycle is held idle. The figure names its unit.
     - The cycle model's port bound (Throughput estimate), and the bank port cycles of the cycle probe on the workload run.
   * - T2
     - A walker's keep insert waits only for the retirement of R's current visits. With the visit retired before its unlink is written, a keep insert that wins the port first reads the old head, and the unlink then overwrites it, so the kept watch is in no list.
     - high
     - A walker's unlinks and keep inserts go to its bank in one queue in retirement order (plan, rule 4), which the RTL already does.
     - ``relink``: ``dir_keep_after_unlink_order`` and ``dir_keep_ahead_of_walk``, and the pipeline model (walker operations in retirement order). No case holds the port with a third insert in the unlink's cycle.
   * - T3
     - The rule that a database within the usable capacity never meets no space does not hold: a load whose unwatched literals all lie in one bank drives every relink into it, and the measured drift of 48 to 80 entries on 3-SAT, and 88 on 5-SAT, can exceed the reserve of 72.
     - medium
     - The guarantee is limited to hand-backs, which hold their own entry. Any other insert can meet no space when the drift passes the reserve, and the engine then stops with the error (plan, rule 8).
     - ``errors``: the ERROR lane from a bank without a free entry. ``relink``: ``dir_handback_reserve``. ``workload``: the fewest free entries of every bank. The 5-SAT drift is a listed weakness (Verification document).
   * - T4
     - A flush stops a hand-back visit at a safe point before its insert, and since a flush linked only the hand-backs still queued, the watch is in no list and its reserved entry never returns.
     - medium
     - A flush links by keep insert every handed-back watch that has not been placed, whether queued or in a visit slot (plan, rule 4).
     - ``relink``: ``dir_handback_window_sweep`` with a FLUSH right behind the assign, and from release 1.2's bench ``handback_flush_offsets``, a FLUSH at each of 24 offsets of a hand-back visit that stays and of one that moves.
   * - T5
     - The clause lock was released only at the swap, so a visit that ends as kept, unit, conflict or flushed after its fetch would leave the lock held and stall the next fetch of that clause.
     - medium
     - The lock is released by the visit's last command to the clause bank, the swap or a release without a change, and kept while the walker retries after no space (plan, rule 1).
     - ``directed``: sixteen clauses each fetched by two walkers at once, and the flushes at 12 offsets into a chain. ``relink``: ``dir_clause_lock_two_walkers``.
   * - T6
     - A handed-back watch that moves to another literal of its own bank asks the free list for a new entry while holding its reserved one, so a bank with one free entry answers no space although the move needs none.
     - low
     - None at the time, since the reserve covers the entry that each hand-back in flight holds. Fixed by the ECO of release 1.2: the move's insert brings the reserved entry and takes none (plan, rules 2 to 4 and 8; fifth review).
     - Release 1.2's bench: ``handback_move_in_bank``, ``dir_handback_move_full``, ``dir_handback_move_race`` and ``dir_handback_move_again``, each failing on release 1.1's RTL. Planted faults relink_within:6 and pipeline:7 of the protocol models.
   * - T7
     - The plan gave no area for the change, and the frozen outline left about 33 um2 below 52% at freeze.
     - medium
     - After freeze the outline stays and the utilization may rise, up to the floorplan check's ceiling of 65% (plan, section Floorplan). The area of the change is measured by synthesis and layout.
     - The floorplan check on the placed and final layouts of the changed RTL.
   * - T8
     - The plan cited the throughput study under two names and described the answer as the history of an attempt rather than as the design.
     - low
     - One title and section, Throughput estimate, and the answer described as the design.
     - None (a document fix).

The review could not decide four points from the plan alone, and each rests on the RTL and its models: whether the half-filled row register and the copy of a row that an unlink writes stay current against other writes of the row (the pipeline model checks the forwarding), how the hand-back queue's room is known before the bank decides (the credit of the Protocol models document, decision 3), when the head-read record is cleared (decision 2), and whether an entry whose row partner is live can push a relink past its bound (the relink latency of the ``directed`` run measures it).

Fourth review
-------------

The fourth review covered the clock gating of release 1.1 (plan, sections Clock gating and Power). It was made by reading only, from the requirements and the changed plan, and it worked cases through a write as its group's enable rises and falls, a write in the first cycle after reset, capture and shift through the gates, enable paths against the earlier clock at a gate, skew at the port registers, a visit slot freed and refilled in one cycle, a flush or unassign that clears a gated group, the SRAM gates, and the power budget. It found no fault for the slot refilled in one cycle, nor in the gate's behaviour as an enable rises or falls. The plan was fixed for each finding before the RTL was merged. The runs that cover the findings were made on the gated RTL of commit 1d054a0: every bench run prints the same figures as release 1.0, and the sign-off of the gated layouts is in the records of runs power-1 and release-1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The tree ended at the gates and the ungated flops, so about 19,000 flops would be clocked a gate's latency L after the port registers. The mean arrival then leaves the port registers, decision inputs lose about 0.8 L, and paths from gated to ungated flops lose L.
     - medium
     - The tree balances the branch behind each gate against the ungated flops, so every gate is tapped earlier by L, and one mean arrival holds for all registers and macros (plan, section Clock tree with gates).
     - Sign-off clocks check (port registers near the mean, skew) and slack at SS and FF in both modes.
   * - G2
     - An enable has the register budget less L and the gate's setup, and the plan gave neither. Crossbar arrivals and port wins were not among the late terms that an enable may leave out.
     - medium
     - The enable budget is stated, and the late terms now include crossbar arrivals and port wins, with local supersets.
     - Sign-off slack, whose gating checks cover every gate at every corner, and the enable report of the clock tree stage.
   * - G3
     - The load port's beat register was listed as gated, although it is the pin register with 491 ps left after ``ld_valid``'s input delay.
     - medium
     - The load port's beat register stays on ``clk``, as every port register does.
     - Sign-off port budgets; the RTL leaves ``beat_data`` on ``clk``.
   * - G4
     - An SRAM gate fed beside the macro clocks the macro a gate delay after its registers, which adds hold on every macro input.
     - medium
     - The SRAM gate's branch is balanced like any other, so the macro is clocked with its registers.
     - Sign-off hold at FF, with the macro inputs among the endpoints.
   * - G5
     - An SRAM gate's enable is the exact chip enable. If the chip enable depends on the macro's read data, that path starts at the macro and must meet the gate's setup at an earlier clock.
     - medium
     - The chip enable is built from registered requests, and its path into the gate has a flop group's budget. Where it still follows read data through the walker's chase, the gating check judges it.
     - Sign-off slack, gating checks of the eight SRAM gates at SS.
   * - G6
     - A register that loads SRAM read data is written in the cycle after the read, but the table named the read as its enable, which would lose the head row of an insert.
     - medium
     - The enable of such a register is the registered read of the cycle before. The RTL keeps each register's own write condition as the gate's enable.
     - Every bench run, with the same figures as release 1.0, ``relink`` and ``workload`` among them.
   * - G7
     - A reset asserted asynchronously into a gate's enable can cut the first edge short.
     - low
     - The rule says so, and the reset lasts at least 34 ``clk`` edges, which reload the reset values.
     - ``reset_core`` and ``reset_both`` runs, and the four-state reset simulation of the routed netlist.
   * - G8
     - ``scan_en`` opens the SRAM gates, so the macros are written at random during shift.
     - low
     - None. The macros were written at random during shift before the gates too, because their inputs come from shifting flops. The macros are not tested by scan, and their contents are undefined after a scan test (Integration notes).
     - The scan shift simulation of all 16 chains on the routed netlist.
   * - G9
     - The plan's flop and gate counts disagreed with each other.
     - low
     - The counts of the RTL are in the Microarchitecture document (595 gates, 21,526 flops), and synthesis keeps 595 gates.
     - The synthesized netlist.
   * - G10
     - The power limit named no corner, the workload's activity is below the specification's 1.5 visits a cycle, the specified SRAM powers are added to the views' own, and the clock tree figure was not derived.
     - medium
     - The plan names the typical corner and the sign-off power check, says that the goal is the project's own, estimates 66 to 71 mW at 1.5 visits a cycle, and keeps the double count of SRAM power, which errs on the safe side.
     - The sign-off power check on the workload (goal ``power_mw`` at most 80).
   * - G11
     - If a clause lock's held bit sat in the gated lock row, a release without a change could be lost.
     - low
     - The held bit is a control flop on ``clk``.
     - ``directed``: sixteen clauses each fetched by two walkers, and flushes at 12 offsets. ``relink``: ``dir_clause_lock_two_walkers``.

Fifth review
------------

The fifth review covered the ECO of release 1.2: the move of a handed-back watch within its own bank (finding T6) and the plan of the layout ECO with its spare cells. It was made by reading only, from the requirements, the changed plan, the Interface and Microarchitecture documents and the plan of the ECO, and it worked cases through the move into a bank with no unreserved free entry and with exactly one, a move whose new literal's head was read since its dispatch, chains of such moves, two hand-backs in one bank, a flush in each cycle of a hand-back visit, a take and a release in one cycle, and the ECO's own hazards. It found no fault in the move itself. The plan was fixed for each finding before the release run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - U1
     - A held entry was said to return to the free list when the hand-back visit retires, but the walker frees it only in the second port cycle of the release that it sends then. With one free entry and an insert from another walker winning the port in the cycle after the retirement, the specification predicted two free entries and a fewest count of 1, where the design takes the last one and records 0, or answers no space where a placement was predicted.
     - low
     - The plan (rule 4), the BANK_FREE table and the outcome table give the release's second port cycle, and the outcome table has a row for a release that meets an insert into a full bank.
     - Not covered by a case: the bench cannot place the release and the insert against each other from the ports (Verification document, section Not covered).
   * - U2
     - The plan's bank port budget took 3.59 accesses a relink from shared unlink writes, but every moved visit is unlinked with its own next pointer, so a relink costs 5 port cycles and the four ports carry about 1.25 visits a cycle, not 1.50. The table also costed a move handed back again at 4 cycles, where it uses none.
     - medium
     - The plan's section Bank port budget and the Microarchitecture's port table give the built cost and the bound, and the throughput goal stays open with its figure.
     - The sustained workload's figure, 475 visits per 1,000 cycles, in the sign-off's goals.
   * - U3
     - The flush rule named the hand-backs that a flush links in a way that left out the queued ones and the visits stopped before their insert.
     - low
     - Rule 4 names every queued hand-back and every hand-back visit that stops before its insert is sent.
     - ``relink``: ``handback_flush_offsets``.
   * - U4
     - An ECO that copies only the fan-in cones of changed registers misses changed clock-gate enables and the SRAM enable, which the patch changes through the walker's slot select, so the routed netlist would keep the old logic there.
     - high
     - The points to patch are taken from a proof of release 1.1's synthesis against the new one: registers, clock-gate enables, macro inputs and outputs. The patch changes 1,884 points, among them 60 clock-gate enables and the four SRAM chip enables (Layout flow document, section ECO).
     - The sign-off's equiv and rtl checks, the two-step proof ``equivalence_eco`` and its planted fault, and every bench run on the routed netlist in the sign-off's gate simulation.
   * - U5
     - An added flop stitched into a chain makes shift-mode paths, and a flop hung on a leaf net delays the clock of its neighbours, which repair at both corners of the functional mode alone would not see.
     - medium
     - The repair times both modes at both corners, as the flow's own stages do. The patch adds no flop, so no chain or leaf net changes.
     - The sign-off's slack check in both modes at every corner, and the scan shift simulation of all 16 chains.
   * - U6
     - An added flop behind a clock gate that release 1.1 lacks, or in a group whose gate stays closed in reset, would have no gate to hang on or never load its reset value.
     - medium
     - The ECO refuses a patch that adds a register behind a new gate. The patch of release 1.2 adds no flop.
     - The four-state reset simulation of the routed netlist and the sign-off's clocks check.
   * - U7
     - Spare gates have constant outputs and spare flops a constant clock, which the structure check and the proof might refuse, and spare flops that are not scan flops could not be chained by a later change.
     - low
     - The spare flops are the design's scan flop. The structure check and both proofs accept the spares without entries, and the project's scan checks let exactly the tied spare flops stay off the chains.
     - The sign-off's structure and equiv checks, the floorplan check and the chain trace, and their planted fault ``tests/cases/spare_bad.py``.
   * - U8
     - Legalizing new cells in a filled layout leaves them no room, and the frozen check fails on removed gates and fill.
     - low
     - The ECO removes the fillers before its legalization and restores them after routing. The frozen table excepts the 32 removed cells by name, and fill is not a start cell of the placement comparison.
     - The sign-off's frozen and placement checks.
   * - U9
     - Checks after the ECO left out DRC, LVS, antennas, the power grid, IR drop, electrical limits and the gate simulation of the routed netlist.
     - medium
     - ``make signoff`` runs the whole sign-off on the ECO's configuration, then the project's own checks, and writes the views from the ECO's layout.
     - Run release-1.2.
   * - U10
     - The specification let a database of any clause width load the usable entries, while the measured drift of 5-literal databases passes the reserve, so it could not tell a correct ERROR from a fault.
     - medium
     - The Interface document gives the load limit a bank by the widest clause, from the integration notes' measurements, and says that CAPACITY_LOW compares with the reserve alone.
     - ``model/drift.py`` (Integration notes, section Loading wide clauses). No bench run loads a wide database at its limit, and the bench's 5-literal phase loads one entry past it.

Sixth review
------------

The sixth review covered the 950 MHz grade of release 1.3 (plan, section Speed grade at 950 MHz): one SDC for both grades, the fixes by path group, the queue-head change in the RTL, the balancing of gated branches, the spare cells in the base flow, and power. It was made by reading only, from the requirements and the changed plan, and it worked cases through a carried value that a stall, a flush or a reset changes, copies after reset and scan shift, a gated branch balanced at FF hold, the port registers at both periods, SRAM setup and hold at SS and FF, the 850 MHz configuration on a layout built for 950 MHz, and power and IR drop. It found that nothing that passes at 950 MHz can fail at 850 MHz. The plan was fixed for each finding before the release run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The plan changes the RTL of the queue-head path, but the only figure it gave at 950 MHz was positive (+152 ps after global placement), and the -985 ps it cited came from release 1.2's ECO, another layout.
     - low
     - The plan gives the routed slack of the path in speed-1 (+103.4 ps) and keeps the change for its stated reason: the path runs from a watch bank into the walker's select and back into the bank's port decision, so its length depends on where both units are placed, as the ECO showed.
     - Run speed-1 and the release run's path reports.
   * - V2
     - A hand-back visit's reserved entry carried with its insert could differ from the walker's select if the visit's slot were flushed, freed or rewritten while the insert waits in the bank's queue, and the entry would then be linked twice.
     - high
     - The walker attaches the entry when it sends the insert, and the visit keeps its slot, its hand-back mark and its entry until the answer (rules 4 and 7), so the carried value is the select's in every cycle of the wait. A testbench check compares the carried value with the walker's select in every cycle in which the bank holds the insert, on every bench run.
     - The carry check in every run of ``make bench``, which compares the carried slot with release 1.2's select in every cycle that an insert waits at a queue head (Verification document, section Carried reserve slot). The bench has only 17 reserved inserts, 16 of them in the relink run.
   * - V3
     - Bench figures alone cannot show that every cycle at the ports is unchanged or that no entry is linked twice.
     - medium
     - Every bench run's printed figures, and the port values of every run cycle by cycle, are compared with release 1.2's RTL. Coverage and mutants run on the changed RTL. The protocol models stay as they are, because the protocol does not change: only where the bank reads the entry from.
     - ``make port-trace-compare``, which found the ports of all twelve runs identical cycle by cycle on both RTLs and was seen to fail on a copy that carries no slot, and the sign-off's bench, coverage and mutant checks on the changed RTL (run speed-2).
   * - V4
     - After a scan shift a queued insert or a stray APB request holds an arbitrary value and could be acted on in the first functional cycle.
     - medium
     - The plan says that functional use after scan resumes only after both resets have been asserted for their minimum length, and that a copied register takes its original's reset and enable.
     - The four-state reset simulation of the routed netlist, which starts every flop unknown. No case shifts a pattern and then runs the function.
   * - V5
     - The plan gave two rules for a gate's delay cells, nothing bounded an overshoot past the mean, and the cost of the buffer on paths into and out of the gated flops was not said.
     - medium
     - One rule: a BUFx2 on the gate's clock input while its leaves are more than 20 ps early at SS, up to three, each adding less than twice the tolerance. Repair follows the step. A late gate is reported, and the record lists every gate still outside 20 ps after routing.
     - ``reports/6_cts_balance.rpt``, ``make clock-arrivals`` on the routed layout, and the sign-off's slack and clock gating checks.
   * - V6
     - The plan put the loss on the worst walker path down to on-chip variation and gave a tolerance under which that path, balanced only to 20 ps, could fail.
     - medium
     - The plan gives speed-1's routed figures: both registers on that path are ungated, their late arrivals differ by 24 ps, and the path meets with +33.8 ps at sign-off. The gate tolerance applies to gated branches alone.
     - Run speed-1 and the release run's slack.
   * - V7
     - The balance is judged after routing but made before it, and nothing mends what routing moves.
     - low
     - The routed layout is measured again and the gates still outside 20 ps are listed as misses in the record.
     - ``make clock-arrivals`` in the release record.
   * - V8
     - The load port was said to keep over 400 ps inside the block at 950 MHz, and the port registers' window had no figure.
     - low
     - The plan gives 547.6 and 367.6 ps at 950 MHz, 671.5 and 491.5 ps at 850 MHz, says that each corner's session takes its own mean, and holds the port registers to the sign-off's port skew figure.
     - The sign-off's slack and port skew in both configurations.
   * - V9
     - SRAM figures were not marked as estimates, and a buffer on an SRAM gate's clock input adds to the SRAM's input hold.
     - low
     - The records mark every SRAM path figure as an estimate from the typical view. Hold into the SRAMs is repaired after the balancing step at the fast corner.
     - The sign-off's hold at FF and its note on the SRAM views.
   * - V10
     - The plan said that the clock gating checks do not depend on the period, but clock gating setup does.
     - low
     - The plan lists the checks that are looser at 850 MHz, gating setup among them, and those that are the same, and says where the period enters the SDC.
     - The whole sign-off of both configurations in the release run.
   * - V11
     - With ``pclk`` at 100 MHz the core runs 9.5 cycles a ``pclk`` cycle at 950 MHz, so cycle for cycle holds only in the ``clk`` domain, and a reset length in core cycles is shorter in time.
     - low
     - The plan limits the claim to the ``clk`` domain, the grade's configuration runs every bench case at 1.0526 ns, and the Interface document gives the reset length in ns with the ``clk`` edges at both periods.
     - The bench check of ``bcp_engine_950``.
   * - V12
     - The power at 950 MHz was estimated by scaling, which overstates it because the SRAMs' stated power does not scale, and the activity must come from a run at the grade's period.
     - low
     - The plan gives speed-1's measured 55.1 mW with the bench at 1.0526 ns, of which 46.5 mW is the SRAMs', and says that the goal must be judged again at the specification's throughput.
     - The power check of ``bcp_engine_950``.
   * - V13
     - An SDC that reads a variable would stop the chip top's tools, and the plan did not say which grade CI and the early check use.
     - low
     - The views hold one SDC a grade and corner with the period as a number. The flow builds at 950 MHz unless told, and CI runs the early check at 950 MHz, the grade whose checks are all at least as tight.
     - ``make views`` and ``make ci``.
   * - V14
     - The plan did not say whether the grade supersedes release 1.2 or whether release 1.2 stays buildable.
     - low
     - The grade is release 1.3, which builds every layer anew, and release 1.2 rebuilds from its own commit with ``make signoff``.
     - The README.
   * - V15
     - Spare flops break the rule that every flop is on a chain, and using one in an ECO needs a clock connection.
     - low
     - The scan rule and both checks allow exactly the tied spare flops, and an ECO that uses one connects it to the nearest leaf net of the tree and repairs around it.
     - The floorplan check, the chain trace and their planted fault ``tests/cases/spare_bad.py``, and the sign-off's constrained check.
   * - V16
     - The register path at 950 MHz has 967 ps, not 965, the enable budgets at 950 MHz were missing, the clock table put the grade's period in the wrong column, and the profile table mixed stages.
     - low
     - The plan gives 967 ps, the enable budgets (about 880 ps with a subtree, 910 ps for an SRAM's gate), the grade's period in the text below the table, and routed slacks for every group.
     - The plan as changed.

Seventh review
--------------

The seventh review covered the compact outline of release 1.4 (plan, section Compact outline). It was made by reading only, from the requirements and the changed plan, and it worked cases through the channels beside the macros at the narrower slots, the crossbar and table-read wires at the new distances, the keep-out corner against the east-most slot, the pin pitch on the shortened edges, hold and the gated-branch balance at FF, IR drop at 70%, the scan chains and the spare grid, and the outline's arithmetic and area account. It found the die and core sums, the slot and channel widths, the pin pitch, the one-cycle table read, the IR estimate and the chains correct. The plan was fixed for each finding before the release run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The macros and halos (about 11,000 um2) do not shrink with the die, so the rows for standard cells shrink by 1.24 and not by the 1.16 of the cores. The plan's M6 estimate (65%) and its density figure were therefore low.
     - medium
     - The plan derives the density over the rows (about 66% at the expected area, 54% in release 1.3) and M6 at about 68% in the most crowded region, and places the cells at an even density on the compact outline.
     - Runs compact-1 to compact-4: layer use at most 41.5% (M3) over the die, and the gcell edges over capacity by region.
   * - C2
     - The flow built at 950 MHz unless told, and CI's early check ran at 950 MHz alone, so a default build would have been the compact outline at 950 MHz, and ``bcp_engine_compact`` never judged in CI.
     - medium
     - ``OUTLINE=compact`` is the default and sets ``GRADE`` to 850. CI places both outlines with their floorplan checks and runs the early sign-off of ``bcp_engine_compact`` on the compact placement and of ``bcp_engine_950`` on the standard one.
     - ``make ci``.
   * - C3
     - The balance after global routing was not said to come before the repair there, FF was never balanced, and the three-buffer cap was unclear.
     - medium
     - The balance on the global routes runs before the repair at global routing, so hold and setup repair follow it. The cap is three buffers and two moves a pass, and the routed layout is measured at SS and FF, where a gate outside 20 ps is a miss.
     - ``reports/7_route_balance.rpt`` of each run and ``make clock-arrivals`` on the routed layout (runs compact-3 and compact-4: every gate within 20 ps at both corners).
   * - C4
     - The spare tile in the eighth column of the sixth row has no free site (C3's halo and the keep-out fill it), so its cluster would be dropped.
     - low
     - A tile without a free site takes the free point nearest its centre within half a tile around it.
     - ``reports/spares.rpt``: 48 clusters, the farthest point 21.5 um from one (run compact-2 on).
   * - C5
     - The count across the logic band left out the eastern walkers' implication lanes to the west end and the load data to the banks on both sides.
     - low
     - The plan counts about 1,000 signals against about 2,400 tracks, 42%.
     - The congestion reports of the compact runs.
   * - C6
     - M6's reserve was given two ways (0.15 with M4 to M7, and 0.05), so the rule against lower reserves could not be checked.
     - low
     - The plan gives each layer's reserve once: 0.5 on M2, 0.3 on M3, 0.15 on M4, M5 and M7, and 0.05 on M6.
     - The routing stage's settings by layer, as in release 1.3.
   * - C7
     - The compact outline leaves the specification's 52% at RTL freeze without saying so, and the floorplan ceiling moves from 65% to 76%.
     - low
     - The plan states that 52% applied at RTL freeze, which the standard outline met, and gives each outline's ceiling. The compact limits' outline goal is the reason.
     - The floorplan check of each outline.

Eighth review
-------------

The eighth review covered the hand-back queues in SRAM of release 1.5 (plan, section Hand-back queues in SRAM). It was made by reading only, from the requirements and the changed plan, and it worked cases through back-to-back takes, a push with a take at counts 0, 1, 2, 31 and 32, a flush of a full queue, a core reset with entries in the SRAM, a scan shift followed by both resets, the IR drop at one queue SRAM, and the outline's arithmetic. A small cycle model of the plan's five rules was run beside a plain 32-entry queue for it. It found no fault in the take, push and refill order, the resets or the area account, and it reproduced the plan's port schedule. Findings Q1 to Q4 come from the first reading of the plan, which led to the front registers, the push bypass and the write buffer. E1 and E2 come from the reading of a plan for a metal-only change to CTRL.CLEAR, which was withdrawn because neither half of it had a use. The plan and the Interface document were fixed for each finding before the release run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - With one front register, a take issues the read of the next entry, which is captured only at the end of the next cycle, while the count lets the walker take again in that cycle and capture the old entry. The second entry's watch is lost and its reserved slot leaks.
     - high
     - Two front registers with valid bits. The walker takes or keeps only on a valid first register and keeps the full count for its new-list and idle tests, every take issues the next read at once, and read data is captured in the cycle after the read.
     - The queue testbench's back-to-back takes of two and three entries, and ``make queue-bad``, which fails on a copy with one front register.
   * - Q2
     - A push with a take at count 1 reaches the front later than in release 1.4, at count 2 or more the refill read and the write need the one port in the same cycle, and a run of takes with a push every other cycle needs more accesses than the port has.
     - high
     - A push bypasses into the first free front register when nothing older is in the SRAM or being read. Reads take the port first, behind a write buffer of two whose depth follows from the push rate, and the delay that remains is stated (H1).
     - The queue testbench's pushes with takes at counts 0, 1, 2, 31 and 32, ``make queue-bad`` on a copy that writes a push while a read holds the port, and ``make port-trace-compare`` (all 12 runs identical with release 1.4's RTL).
   * - Q3
     - An 11.2 um queue SRAM held to 4 mW meets one or two M6 straps, so about 40 to 50 mV would drop between M9 straps against the 21 mV that 3% allows.
     - high
     - Each queue SRAM has M6 straps of its own in a macro grid and is placed under an M9 strap pair.
     - Static IR drop at each queue SRAM's pins on the first routed layout and in the release run.
   * - Q4
     - The plan's die range matched 1,500 to 2,030 um2 recovered, not the range it stated.
     - low
     - The plan states 1,500 to 2,000 um2 net of the front registers, the write buffer and the hold buffers. The goal of 37,900 um2 stands.
     - Area by class in the release record.
   * - E1
     - A relink refused in every bank sets the trail's error, which stops the engine until a core reset and sets STATUS.ERROR in every cycle, so a CTRL.CLEAR that cleared ERROR would change nothing.
     - high
     - The metal-only change was withdrawn. ERROR stays set until a core reset, as the Interface document says.
     - The control testbench's ``+test=clear_error`` (ERROR still 1 and ``dec_ready`` low after CLEAR), and ``make control-bad``.
   * - E2
     - A CTRL write with RUN set outside the load state restarts every bank's fewest free entries, while the Interface document defined RUN only as leaving the load state.
     - medium
     - The Interface document defines the write: it restarts ``BANK_FREE[24:16]`` of every bank and has no other effect.
     - The control testbench's ``+test=run_restart``, and ``make control-bad``.
   * - H1
     - The delay of rule 5 needs no run of more than four takes. With words in the SRAM, takes in two of every three cycles and a push every other cycle fill the write buffer, a delayed read leaves the first register empty, and every later entry comes a cycle later than in release 1.4. With a full queue taken in every cycle the delays add up (26 cycles after 34 takes in the review's model).
     - medium
     - The plan states the port bound: while words are in the SRAM each take costs a read and each push a write, so takes and pushes above one a cycle fall behind, no buffer depth removes it, and equal port traces are claimed only for runs that never reach the SRAM. The first register is empty with a nonzero count only in the cycle after a rule-5 cycle.
     - The queue testbench's pushes during takes at 32 and its random mixes, which allow a late cycle only with rule 5's signature and check every other case against a flop queue's timing.
   * - H2
     - The slot, channel and logic band figures were scaled from the die and not derived from the core edge and the keep-out (32.8 um slots would put C3's halo into the keep-out).
     - low
     - The plan gives 32.44 um slots, 11.72 um channels and a 71.4 um logic band, which the floorplan script derives by query.
     - The floorplan check of each run (macros legal, keep-out clear).
   * - H3
     - With rows rounded up, 1.9% more cell area than the estimate makes a die of 77 rows that misses 37,900 um2, and the recovery stated did not lie in the range that Q4 names.
     - low
     - The die keeps 76 rows and widens if the measured area is larger (up to 16,086 um2 of cells at 70% on 534 pitches), and the recovery is stated as above the range.
     - Area by class of run sram-1 and the release record, and the outline goal of the limits.
   * - H4
     - The plan judged the queue SRAM's local path against the whole 21 mV, but the grid's own drop, raised by the 16 mW of the four queue SRAMs, comes first. About 4 to 6 mV are left for the local path, and the total may reach 19 to 22 mV.
     - medium
     - The plan budgets the local path against the grid's drop and reads the drop at each queue SRAM's pins beside the block's worst figure, with the remedies if it is short.
     - Static IR drop of run sram-1 and of the release run, at each queue SRAM.
   * - H5
     - The requirements describe eight SRAM macros and give IR powers for two kinds. The release places twelve and sets 4 mW for the new kind without saying so.
     - low
     - The plan states the departure and its reason, and the integration notes list the four new macros with their power figure.
     - The floorplan check (twelve macros in R0 or MX with 2 um halos) and the integration notes.

