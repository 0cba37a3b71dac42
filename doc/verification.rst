Verification
============

The engine is verified at its ports by one self-checking testbench, ``bcp_tb``, written from the interface specification (Interface document) and not from the RTL. The bench loads a clause database through the load port, starts the engine with ``CTRL.RUN``, sends commands on the decision port and checks every lane that comes back. It knows the database from the same memory images that it loads, keeps its own view of the assignment table, and computes unit propagation itself, so that no expected lane sequence has to be stored. A reference model in Python writes the images and the expected search trace of the sustained workload.

The bench runs in Verilator (two-state, as the sign-off command runs it) and in the four-state simulator. It reads data files, uses no DPI and sets no parameter of the design. Only the cycle probe and the carry check look inside the design. The probe writes nothing unless it is asked to (Cycle probe), and the check only compares (Carried reserve slot).

Testbench
---------

================================ ==============================================================
File                             Contents
================================ ==============================================================
``tb/bcp_tb_pkg.sv``             field encodings, opcodes, lane kinds, register addresses
``tb/bcp_db.sv``                 class ``bcp_db``: clauses and list lengths decoded from the images
``tb/bcp_checker.sv``            class ``bcp_checker``: view of the table, lane checks, closure
``tb/bcp_apb_master.sv``         APB master on ``pclk``, abandons a transfer when ``presetn`` falls
``tb/bcp_tb.sv``                 clocks, resets, the design, port drivers and the port monitor
``tb/bcp_tb_control.svh``        the search controller of the workload and the random controller
``tb/bcp_tb_tasks.svh``          loading, register access, counter checks, resets
``tb/bcp_tb_tests.svh``          the runs
``tb/bcp_tb_cases.svh``          the hand-back reserve, five-literal workload and peak phases
``tb/bcp_tb_mutant_cases.svh``   the cases that answer mutants of releases 1.0 and 1.1
``tb/bcp_tb_capacity_cases.svh`` the full-bank and hand-back move cases of release 1.2
``tb/bcp_perf_probe.sv``         the cycle probe, bound into every walker, every watch bank and the engine
``tb/bcp_carry_check.sv``        the check of the carried reserve slot, bound into the engine once a bank
``tb/bcp_port_trace.sv``         the port trace, one line of every port of the engine a ``clk`` cycle
``tb/bcp_engine_harness.svh``    clocks, resets, the design and its port processes as in ``bcp_tb``, and case checks, for
                                 the control and depth tops
``tb/bcp_control_tb.sv``         the control cases (section Control writes)
``tb/bcp_handback_depth_tb.sv``  the hand-back depth run (section Hand-back depth)
``tb/bcp_queue_depth.sv``        the queue depth probe of that run, in ``make bench`` only
``tb/bcp_handback_queue_tb.sv``  the hand-back queue's own testbench (section Hand-back queue)
================================ ==============================================================

``clk`` runs at the period given by ``+period_ns`` (1.1765 ns by default) and ``pclk`` at 10 ns, with a phase drawn from ``+seed``. With ``test_mode`` high the APB master runs on ``clk``, and ``pclk`` can be parked high or low. All randomness comes from ``$urandom``, seeded from ``+seed``. One clocked process samples both valid/ready ports at each edge of ``clk``, feeds the checker, steps the controller and drives the next cycle, so a controller answers a lane in the cycle after it arrives. Commands and load beats wait in queues with an optional gap before each, which is how the delay sweeps are made. Every APB access passes through one server process, and the long tasks (a load, a counter check) run in one service process, which keeps the compiled bench small.

Each run ends with ``BENCH PASS`` or ``BENCH FAIL:`` and the reason, with the cycle number. Every run has a watchdog on the cycle count, every wait for a marker has a time-out, and a controller that sees no marker for 20,000 cycles fails the run.

Checks
------

The view
~~~~~~~~

The checker holds, for every variable, whether it is assigned, its value, whether a decision or a lane set it, the reason clause and the decision level. An ASSIGN enters the view when it is transferred. An UNASSIGN enters it when all earlier work is known to be finished: at once if every FENCE and FLUSH sent has been answered and no ASSIGN or PROPAGATE was sent since, otherwise when the marker that precedes it arrives. An UNASSIGN behind a FENCE that comes back as FENCE_FLUSHED was dropped with it and is discarded. The controllers keep to these rules, and the checker fails a run that breaks them (an UNASSIGN with unfenced work ahead of it, or a FLUSH with unassigns still waiting).

An ASSIGN stays pending until a later marker arrives. While it is pending, an implication of its variable may reach the table first. The same value is then accepted, and the other value must be answered later by a CONFLICT lane with the no-reason flag for that ASSIGN, which a FENCE_DONE checks.

Lanes
~~~~~

The implications of a beat enter the view before any lane of the beat is checked, so that a lane may depend on another one of the same beat. Then:

=================== ===================================================================================
Lane                Checked
=================== ===================================================================================
any                 unused bits are 0, ``imp_valid`` only with a non-EMPTY lane, kinds 4 to 7 alone in lane 0
IMPLIED, DEFERRED   the variable was unassigned in the view (or only held by a pending ASSIGN), the reason
                    clause exists and contains the literal, and every other literal of it is false
CONFLICT            with a reason: the clause contains the literal and all its literals are false.
                    No-reason: a pending ASSIGN of that literal meets the other value, clause field 0
FENCE_DONE          answers the oldest outstanding FENCE, with its tag; the closure check below
FENCE_FLUSHED       answers a FENCE that a later FLUSH could have dropped
FLUSH_DONE          answers the oldest outstanding FLUSH, with its tag
ERROR               code 1, at most once; after it no marker may arrive
=================== ===================================================================================

Two IMPLIED lanes of one variable, or an IMPLIED of a variable that already holds the other value, fail the run. A run that expects a FENCE to be still queued when its FLUSH arrives (a flush a few cycles into a chain of 40 implications) requires FENCE_FLUSHED.

Closure at a fence
~~~~~~~~~~~~~~~~~~

At each FENCE_DONE the received assignment is compared with the closure of its decisions under unit propagation, which the checker computes over every clause of the database. An implied literal whose reason no longer holds (its level was undone around it) counts as a decision. The closure must contain no false clause, and the two assignments must be equal in every variable, which also means that no clause is unit. The check is skipped while a CONFLICT lane has come since the last FLUSH_DONE, while a DEFERRED literal has not been sent back with PROPAGATE ahead of the fence, and when an ASSIGN was sent after the fence. Every run prints how many closures it compared and how many fences it skipped.

Counters and registers
~~~~~~~~~~~~~~~~~~~~~~

At idle points the counters are read over APB and compared with the bench's own counts since the last ``CTRL.CLEAR`` or core reset:

================ ===============================================================================
Counter          Rule
================ ===============================================================================
IMPLIED          IMPLIED and DEFERRED lanes received, exactly
CONFLICTS        CONFLICT lanes received, exactly
DEFERRED         DEFERRED lanes received, exactly
COMMANDS         decision transfers, exactly
BAD_COMMANDS     reserved opcodes and PROPAGATEs of literals that are not true, exactly
VISITS           at least SKIPS + RELINKS + DROPPED + IMPLIED + CONFLICT lanes with a reason,
                 and equal to the sum of BANK_VISITS0 to 3
HANDBACKS        at most VISITS
BUSY_CYCLES      at most the cycles run
BANK_FREE        after RUN, ``2 * (256 - HEAD_ROWS)`` less the entries loaded, now and fewest;
                 fewest never above now
================ ===============================================================================

Where the lists walked are known, the counts are exact: a walk of four lists of 5, 3, 2 and 7 entries whose blockers are all true must give those numbers in BANK_VISITS0 to 3, VISITS and SKIPS. A single relink must move one entry from one bank's BANK_FREE to the other's. STATUS is checked before and after RUN, CONFIG against ``HEAD_ROWS = ceil(NUM_VARS / 14)``, and the database is refused if it needs a variable at or above NUM_VARS.

Ports and resets
~~~~~~~~~~~~~~~~

A beat that was not taken must be held with the same data, ``dec_ready`` and ``ld_ready`` must never be high together, ``ld_ready`` must stay low after RUN, and no ready output may be unknown after reset. ``dec_ready``, ``ld_ready`` and ``imp_valid`` must be low 10 ps after ``rst_n`` falls and at every edge while it is low. ``ld_ready`` must rise within 8 cycles of the release. ``pready`` and ``pslverr`` must be low 10 ps after ``presetn`` falls and while it is low. An APB read that ends with ``pslverr`` must read 0, and reserved addresses must read 0 after a write.

Reference model
---------------

``model/bcp_model.py`` holds the encodings, the database builder, a decoder that checks the images field by field, unit propagation and the search controller. The builder places clauses in clause rows, skipping pointer 0 so that it never names a clause, and builds every list in a chosen order. Heads are packed seven to a row in the low ``HEAD_ROWS`` rows and entries two to a row above them, each with its in-use bit. ``balance_watches`` chooses the watched pair of each clause so that no bank holds more than the 292 usable entries. The search is chronological DPLL: the lowest unassigned variable is decided false, and after a conflict the newest level not yet flipped is undone with the levels above it and its decision flipped.

``model/gen_cases.py`` writes the images under ``tests/cases/bench`` (``make cases``), one folder for each database with a clause and a watch image for each bank, decodes each image again, and checks the outcomes that the directed runs rely on. The images are made for one ``NUM_VARS`` (``--num-vars``, 640 by default, which ``make cases`` takes from the build), because the head rows and the entry rows follow from it. The testbench decodes them with the ``IMAGE_VARS`` of its package and fails a run whose CONFIG register gives other head rows. Every database but ``random_wide`` and the upper table halves uses variables below 640, and those, which spread their variables over all of ``NUM_VARS``, are made and loaded only at 1,024. The sustained workload's clauses come from the script's own generator with a fixed seed.

============ ======== ===================================================================
Database     Clauses  Purpose
============ ======== ===================================================================
basic        67       chains, the opposite-implication and shared-clause cases, skip lists
                      for the visit counters, one single relink, a chain of 40 and a
                      conflict two links deep
lists        60       list F of every bank (a slow relink, a fast relink, a skip, a fast
                      relink), list G of every bank (relinks inside the bank between a skip
                      and an implication), sixteen clauses fetched by two walkers at once,
                      and a clause of each bank with both watches in that bank
rows         213      relinks from three banks into one head row of bank 1, and relinks
                      inside bank 0 whose only free slots share rows with the entries unlinked
handback     107      copies of (x, y, r) behind two or four entries of r that relink, a
                      clause with two candidates for two walkers, and in bank 0 a skipped
                      entry whose other half is the lowest free slot, followed by an entry
                      that relinks inside the bank
sweep        160      160 copies of (x, y, r) for the relink sweep, rotated over the banks
deferred     360      four literals each implying 90 others
full         212      bank 3 with all 420 entries in use, a clause that must relink into it and
                      one whose second candidate lies in another bank
reserve      284      bank 1 loaded with its 348 usable entries, 24 skips on the list of r,
                      80 relinks into bank 1, 16 copies of (x, y, r) for the hand-back gap,
                      and a clause whose first candidate lies in bank 1 and whose second
                      lies in bank 2
dense        392      banks 1 and 2 in use up to row 239, where two one-entry lists end the
                      bank, and in each a clause whose only new watch lies in that bank
random       560      clauses of length 2 to 11, most satisfied by a planted assignment
random_wide  560      the same over 240 variables spread over all of ``NUM_VARS``
backlog      248      clauses over 60 variables of each bank, with a satisfying assignment order
workload     584      random 3-SAT over 139 variables, 292 entries in every bank
workload5    584      random 5-SAT over 28 variables, 292 entries in every bank
peak         640      in every bank a list of 120 and a list of 40 entries, each on a blocker
                      of 120 variables spread over the banks
table_K_H    508      four chains of 128 variables through half H of the 1,024, in which the
                      predecessor of a variable lies K banks above it
============ ======== ===================================================================

``model/gen_capacity_cases.py`` writes the images of release 1.2's cases under ``tests/cases/capacity`` in the same form, at 640 variables. It refuses a ``bank1`` whose bank 1 does not hold all 420 entries or whose first returning list does not start at the lowest entry slot (92), and the bench loads these images with ``CAPACITY_LOW`` expected.

============ ======== ===================================================================
Database     Clauses  Purpose
============ ======== ===================================================================
bank1        465      bank 1 with all 420 entries in use: three lists of 120 watches in
                      slots 92 to 451 whose only candidates lie in banks 0, 2 and 3, eight
                      single watches that relink to bank 0, unused pairs in the top slots,
                      and the clauses of the hand-back cases below, whose lists are empty
                      at load
slots        76       16 copies of (x, y, r) with an empty list of r in every bank, and 12
                      copies of (x, y, r, s) with r and s in bank 3
============ ======== ===================================================================

Test plan
---------

Every run also applies all the checks above.

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Run
     - Covers
     - Review case
   * - ``+test=directed``
     - A load with a beat to a reserved target and overwritten rows (LOAD_ERROR, which must survive CTRL.CLEAR), then a shuffled load with gaps. Every command: ASSIGN of one and two literals with and without the new-level bit, UNASSIGN of two variables, PROPAGATE of a true and of a false literal, FLUSH, FENCE and three reserved opcodes. A no-reason CONFLICT. (!a, b), (!b, c) with the marker after b and c. (!a1, !b1, d1) decided level by level, where d1 must be implied ahead of its own assign and !d1 as a third level must meet it. Opposite implications of one variable from two walkers at offsets 0 to 5, and one clause fetched by two walkers. Visits of each walker. One relink (latency, BANK_FREE). Conflict, then flush, unassigns and a fence within the drain. An assign sent behind a flush, whose lanes must follow FLUSH_DONE. Flushes at 12 offsets into a chain of 40 with the stale implications unassigned. The named case ``dir_flush_drain_implications``. 200 cycles of ``imp_ready`` low, then 25% ready. Lists F of each bank with out-of-order completion and exact VISITS and SKIPS (``dir_out_of_order_retire``), lists G, sixteen clauses each fetched by two walkers at once, and clauses whose two watches are false together in one bank. The cases ``final_test_waits_for_lanes`` and ``walker_latency_equal`` (Mutants). Then, on the peak database, the named case ``dir_peak_four_walkers`` (below).
     - R2, R5, R7, R11, R13, R14, S1, S2, S3, S5
   * - ``+test=relink``
     - Three relinks onto one head row and four relinks in a bank whose free slots share rows with the entries unlinked (``dir_head_row_two_inserts``). On the handback database the named cases ``dir_entry_row_insert_unlink``, ``dir_unassign_clears_head_record``, ``dir_clause_lock_two_walkers``, ``dir_keep_after_unlink_order`` and ``dir_keep_ahead_of_walk``. An assign of the new literal at offsets 0 to 27 after the relinking assign, with the other watch left unassigned, made true or made false, or with a FLUSH right behind it, each followed by a later assign that must find the watch, and HANDBACKS above 0 (``dir_handback_window_sweep``). The first offset that hands back, and the offsets either side of it, are then repeated with every variant in every bank, and must hand back again (``dir_handback_no_livelock``). The case ``kept_watch_blocker`` (Mutants). 40 literals of one bank assigned back to back, for each bank, then all 160 at once, in order and shuffled. Then, on the reserve database, the named case ``dir_handback_reserve`` (below). Last, on the capacity images, the cases of section Full bank: entries released and taken again, the no-space answer to an insert that would be handed back, a hand-back into the last free entry, the moves of a hand-back within its bank, a flush at every offset of a hand-back visit, and a kept hand-back in every visit slot.
     - R1, R3, R5, R6, R12, S4, T4, T6
   * - ``+test=errors``
     - A relink whose first candidate lies in the full bank must take the second. ERROR lane (code 1, bank 3) from a bank without a free entry, with CAPACITY_LOW and STATUS.ERROR, no command or marker after it, cleared by a core reset. DEFERRED lanes from a filled trail with 40 fences queued, then PROPAGATE of each, and the cases ``five_lanes_a_cycle`` and ``five_lanes_after_stall`` (Mutants) on the same database. The dense database loaded with every row, empty ones included, then a relink into bank 1 and one into bank 2, each of which must take row 240 (BANK_FREE one lower), followed by assigns that walk the two lists of row 239 and the relinked watch.
     - R5, S3
   * - ``+test=table``
     - Each variable implied true by a chain going forward and false by the same chain going back, through eight databases, so that every variable is written by every walker with both values and unassigned again. Every variable also assigned as literal A and as literal B of an ASSIGN, with both values. Halves above NUM_VARS are left out.
     - none (the assignment table)
   * - ``+test=random`` with ``+seed=1``, ``+seed=2`` and ``+seed=2 +heavy``
     - Random levels of assigns with gaps (even seeds on variables spread over all 1,024 when NUM_VARS allows, ``+heavy`` with levels of up to 18 assigns), backtracking, flushes at random points, conflicting and repeated assigns, malformed commands, random ``imp_ready`` (55% for odd seeds, 85% for even ones), random APB reads and writes, and counter checks every 40 levels.
     - R14
   * - ``+test=reset_core +seed=3``
     - Core reset at each cycle 0 to 17 of a relink, then reload. Core reset at random phases and lengths in random traffic with a command and a load beat pending, an APB read inside a 200 ns reset (pslverr), and a load beat and an APB read in the first cycle after the release. An assign and load beats held together while the engine leaves the load state. Core reset alone at each of eight pclk cycles of an APB read, which must end with pslverr and 0 if the reset fell before ``pready`` rose.
     - R8, R9
   * - ``+test=reset_apb +seed=4``
     - ``presetn`` alone, six times, during an APB read or a CTRL.CLEAR write, with the core running random traffic. The first APB read after the release must complete without pslverr.
     - R9
   * - ``+test=reset_both +seed=5``
     - Both resets together for 40 ns at random phases after random traffic, and at each of eight pclk cycles of an APB transfer, each followed by a reload and a check.
     - R8, R9
   * - ``+test=workload``
     - The sustained workload, then the five-literal workload (below).
     - R4, R5, R13
   * - ``+test=testmode``
     - ``test_mode`` high and ``scan_en`` low from reset, so that the APB side runs on ``clk``. The basic database, an implication chain and the walker visits, then rounds of ten register reads queued back to back, which must read what each read alone, with ``pclk`` toggling, parked high and parked low.
     - none (the test clock mux)

The named cases whose names begin with ``dir_`` are the directed tests of the Protocol models document, and each is described there, except ``dir_peak_four_walkers`` and ``dir_handback_reserve``, which are described below. The cases of release 1.2 are described under Full bank, and the others that answer mutants under Mutants. The sign-off allows twelve runs at most, so these cases and the five-literal workload are phases at the end of existing runs, each starting with a core reset and a load of its own database. A case prints ``CASE NAME: start`` and ``CASE NAME: pass`` with its result, and a failure inside it is reported as ``BENCH FAIL: NAME:`` with the reason.

The latency of one relink is measured where the ports show it: the cycles from an ASSIGN to its FENCE_DONE when the literal's list holds one watch that relinks, less the same for an empty list. The difference is the relink, the entry read after the head read and the unlink of the source head row, and must be at most 17 cycles (1 + 13 + 3). The run prints it as ``FIGURE relink_fence_cycles``.

Peak visits
-----------

The case ``dir_peak_four_walkers`` measures the specification's peak of four visits a cycle at the ports. The 120 blockers of the peak database are made true, and then one level makes the list of 120 entries false in all four banks, two literals to an ASSIGN, followed by a FENCE. The cycles from the transfer of the first ASSIGN to the FENCE_DONE are counted, and the same is done for the lists of 40 entries. Each walk must give exactly the list length in every BANK_VISITS register and four times it in SKIPS.

The window in which all four walkers are busy is taken as the difference of the two counts. The short walks end while every walker is still on its long list, so the 80 extra entries of each long list are visited with all four walkers busy, and the start, the head reads and the fence turnaround cancel. The rate is 320 visits over that difference. The directed run prints it as ``FIGURE peak_visits_per_kcycle`` and fails below 3,900. On a copy of the RTL whose watch banks grant a walk read at most every other cycle, the case failed with ``320 visits in 160 cycles with all four walkers busy, 2000 per 1000 cycles against 3900``.

Hand-back reserve
-----------------

The reserve is there so that a database loaded within the usable entries does not run out of entries. A hand-back also holds its entry from the bank's decision on, so its keep link never meets a full bank (plan, rule 4). The case ``dir_handback_reserve`` loads the reserve database, whose bank 1 holds its 348 usable entries and 72 free ones, and then runs these steps:

#. Copies of (x, y, r) with an empty list of r are tried at gaps 0 to 15 between the relinking assign and the assign of r, until HANDBACKS moves. The first such gap is used below (gap 8 on the RTL of releases 1.0 to 1.2).
#. Relinks into bank 1, each with its only candidate there, bring BANK_FREE1 to exactly 1.
#. The 24 blockers on the list of r are made true, so that the walk of r is a run of skips.
#. One level assigns !x, then !r at the hand-back gap, then !p four cycles later. The watch of (x, y, r) is handed back, y is implied, and the watch must be kept on r with a keep link. The insert of (p, q, c, s) into c reaches bank 1 while r is still being walked, and since the hand-back holds the last entry it must be answered with no space and fall back to s in bank 2.

The case fails on an ERROR lane, on a missing hand-back, or unless BANK_FREE1 reads 0 afterwards. The entries in use over the four banks must add up to two a clause after the level and at the end, and later assigns must find the kept watch, the skips behind it and the watch moved to s.

The case passes on the RTL of every release. It was added in commit 80f5e88, when a handed-back insert took no entry, so the competing insert took the last one and the keep link met no space, and the RTL has reserved the entry at the hand-back since commit 6aa62ab, before release 1.0. Until then the run ended with::

   BENCH FAIL: dir_handback_reserve: cycle 56898: ERROR lane (no free entry, bank 1) 43 cycles after ASSIGN -44, with the hand-back at gap 8 and BANK_FREE1 now 0

The four-state simulator gave the same message at cycle 55108. The IMPLIED lane of y (``+43`` by clause 1.6) left 4 cycles before the ERROR lane, which was the keep link of the hand-back visit.

Full bank
---------

A hand-back visit whose watch moves to another literal of its own bank uses the entry held for the hand-back, and a bank with no entry left but that one must still accept the move (plan, rules 4 and 8, review finding T6). The cases of release 1.2 run at the end of the relink run, after ``dir_handback_reserve``, on the capacity images, whose bank 1 is loaded with all of its 420 entries. Each case starts from the bank that the case before it leaves, and the last two run on the slots images after a core reset. A release is a relink of one of the eight single watches of bank 1 to bank 0, after which BANK_FREE1 must read 1. The gap g is the first gap between the relinking assign and the assign of r that hands back, found in the first case as in ``dir_handback_reserve``. Every level ends in a fence, and a fence that meets an ERROR lane fails the case at once with the lane's bank.

=============================== ============== ==================================================================================
Case                            Start          Stimulus and checks
=============================== ============== ==================================================================================
``released_entries_reused``     bank 1 full    The three lists of 120 leave the bank (RELINKS exactly 360, BANK_FREE1 360). Copies
                                               of (x, y, r) find g and are moved out again. The lists then return, and their 360
                                               inserts must take every entry released, in slots 92 to 451, with no ERROR lane,
                                               RELINKS exactly 360, BANK_FREE1 0 and two entries in use a clause.
``handback_no_space``           bank 1 full    (x, y, r, s) with s in bank 0, at gap g. The insert into r would be handed back,
                                               but the bank has no free entry, so it must be answered with no space and take s:
                                               HANDBACKS unchanged, one relink, BANK_FREE1 0, BANK_FREE0 one lower. A later level
                                               with y, s and r false must imply x.
``handback_last_entry``         bank 1, 1 free A hand-back at gap g (at g + 1 after another release, if the first try does not
                                               hand back) must take the last entry and keep the watch: y implied, BANK_FREE1 0,
                                               two entries a clause. A later level with y and r false must imply x.
``handback_move_in_bank``       bank 1, 1 free (x, y, r, c, s) with r and c in bank 1 and s in bank 0, at gap g. The hand-back
                                               visit must move the watch to c in the held entry: BANK_FREE1 0, BANK_FREE0
                                               unchanged, two relinks. A later level with y, r, c and s false must imply x.
``dir_handback_move_full``      bank 1, 1 free (x, y, r, s) with r and s in bank 1 and no other candidate, at gap g. No ERROR
                                               lane, one hand-back, BANK_FREE1 0 now and at its fewest, two entries a clause, and
                                               a later !y must imply s by the clause.
``dir_handback_move_race``      bank 1, 1 free As ``dir_handback_move_full``, with !p two cycles after !r, so that the insert of
                                               (p, q, c, t) into c reaches bank 1 during the move. The move must keep its entry and
                                               the other insert fall back to t: one hand-back, BANK_FREE1 0, BANK_FREE0 one lower.
                                               Later, !y must imply s and !t with !c must imply q.
``handback_flush_offsets``      bank 1, 1 free A FLUSH 0 to 23 cycles after the ASSIGN of r at gap g, for a hand-back visit that
                                               stays, (x, y, r), and one that moves to c in bank 1, (x, y, r, c). After each
                                               FLUSH_DONE the level is unassigned and a walk of r and c moves the watch, wherever
                                               it lies, to x in bank 2. At the end BANK_FREE1 must read 1, the entries two a clause,
                                               and HANDBACKS must have moved. A lost or leaked entry makes a later relink into the
                                               bank meet no space.
``dir_handback_move_again``     slots images   (x, y, r, s) with r and s in bank 3, which has entries to spare, and !s 8 to 19
                                               cycles after !r until HANDBACKS moves by two. Then y must be implied by the clause,
                                               BANK_FREE3 must be one lower, and BANK_FREE0 (x's bank) one higher. The case runs
                                               first on the slots images, where bank 3 only loses entries, so its count before each
                                               level is also its fewest, which must then be one lower too. A second entry taken
                                               while the move is handed back again would show there. A later walk of s with x and
                                               r false must imply y.
``kept_blocker_every_slot``     slots images   Copies of (x, y, r) with an empty list of r, at gap g, then g + 1 and g - 1 after a
                                               miss. The hand-back visit takes slot BANK_VISITS mod 8 of its walker, read before
                                               the level, and copies are tried until each of the eight slots of every walker has
                                               kept a hand-back. With the eight blockers y true, the walks of the eight r of a
                                               walker must give exactly 8 visits, 8 skips and no relink.
=============================== ============== ==================================================================================

A copy of release 1.2's RTL that prints the bank's events gave this timing for ``handback_flush_offsets``, in cycles after the ASSIGN of r is taken: the hand-back is decided at 5, its visit starts at 6, the move to c is placed at 17, and the keep link of a visit that stays ends at 18. A FLUSH at offset d is taken d + 1 cycles after that ASSIGN, so offsets 0 to 23 run from before the decision to after the keep link. Offset 0 gives no hand-back, because the flush drops the walk of r before its head read.

Sustained workload
------------------

The workload is a random 3-SAT instance of 584 clauses over 139 variables (4.2 clauses a variable), at the usable capacity of 292 entries in every bank. The bench's controller answers in the cycle after each marker and never lowers ``imp_ready``. A level is an ASSIGN with the new-level bit followed by a FENCE. On a CONFLICT lane it sends FLUSH, and after FLUSH_DONE it unassigns every variable of the undone levels, stale implications included, two to a command, then assigns the flipped decision and a FENCE. Each level's decision and outcome must equal the model's trace, which is capped at 500 levels. The run prints ``FIGURE watch_visits_per_kcycle``, VISITS per 1,000 ``clk`` cycles from the first command to the last marker, the visits and the free-entry high-water of every bank, and is the activity run for power.

Five-literal workload
~~~~~~~~~~~~~~~~~~~~~

The second phase of the workload run takes random 5-SAT of 584 clauses over 28 variables (20.9 clauses a variable, just under the threshold of about 21.1), with 292 entries in every bank and about 21 watches a literal. It is loaded after a core reset, the same controller runs it, and every level must equal the model's trace, but the search goes on to its answer instead of stopping at a cap. The instance is seed 5002 of the generator, chosen from seeds 5000 to 5015 because its search ends after 408 levels. The other fifteen need 714 to 7,442 levels, so the phase would otherwise be several times longer than the 3-SAT one.

The answer is checked without the propagation rule under test. A SAT answer must leave every variable assigned and every clause with a true literal in the bench's view. An UNSAT answer is accepted only where the trace says UNSAT, and the generator writes such a trace only if its own plain solver finds no model. That solver scans every clause to a fixed point and shares no code with the model. The generator also replays every level of both workload traces with the same plain closure, and refuses a trace whose conflict flags differ from it or whose SAT assignment leaves a clause false. The generator was seen to refuse a trace with one conflict flag turned, a SAT instance called UNSAT and a SAT trace cut short by one level. The bench was seen to fail on a copy whose view was inverted just before the check, with ``clause 0.42 (+4 +10 -3 +5 +12) is false under the SAT answer``.

The phase prints ``FIGURE watch_visits_per_kcycle_5sat``, measured as for the workload, with no goal. It doubles the length of the workload run, and the power taken from that run covers both phases.

Cycle probe
~~~~~~~~~~~

The probe only reads signals of the design and drives none, so a run gives the same result with it as without it. It is bound only when ``BCP_PERF_PROBE`` is defined, which ``make bench`` does, because the units and signals that it names do not exist in the flattened netlist of the sign-off's mutant runs. It is switched on by ``+perf`` and then prints on the standard output a line for each decision, with its cycles by class, and a report at the end of the run. ``+perf_cycles=N`` adds one line for each of the first N cycles of the window.

.. code-block:: sh

   build/tb/obj/bench +test=workload +period_ns=1.1765 +perf > build/perf/workload.txt

The window runs from the first accepted command to the last FENCE_DONE or FLUSH_DONE taken, which is the workload's own window. Each cycle of it falls in the first class that applies:

=================== ===============================================================
Class               Cycle
=================== ===============================================================
flush drain         a FLUSH has been accepted and its FLUSH_DONE not yet sent
walking             a walker, watch bank or clause bank is busy, or an implied literal is queued
unassign            an UNASSIGN is in the command stage or heads the command queue
quiescence wait     a command waits at the head for the quiescence register
dispatch            a command is in the command queue or stage
lane out            a lane is on its way to ``imp_data``
command in          a command is on ``dec_data`` or in the pin register
controller          none of these
=================== ===============================================================

For each walker it gives the visits in flight, the cycles in which the chase was held and why (all slots taken, or the port given to another request), the cycles from a literal's dispatch to its head read and from the head read to the first entry read, and, for each kind of visit, the mean cycle after the entry read of every step of the relink schedule. For each watch bank it gives the port cycles by use and the cycles in which a walk read was held behind an insert or an unlink. The engine's part also gives the mean cycles from an implication to the dispatch of its negation.

Carried reserve slot
--------------------

A hand-back visit that moves its watch within its own bank takes the entry that the bank reserved for it. From commit ae33e67 the walker puts that slot into the insert request when it sends the insert (``reserved`` and ``reserve_slot`` of ``insert_request_t``), and the bank reads it from the insert at the head of its queue. In release 1.2 (commit 97a7f64) the bank asked its own walker for the slot combinationally, by the tag and source walker of that head insert. The change must leave every port of the engine cycle for cycle as it was. This is shown by a check of the carried value against release 1.2's select and by a comparison of the ports on both RTLs.

The carry check is bound into ``bcp_engine`` once for each bank when ``BCP_CARRY_CHECK`` is defined. ``make bench`` defines it and names the file on the Verilator command line. design.json does not list the file, so the sign-off's bench is unchanged. In every cycle out of core reset in which bank b's queue holds an insert (``queue_count`` not 0), the check forms release 1.2's select from walker b's ``slot_handback`` and ``slot_location`` at the head insert's tag, 0 unless the head came from walker b, and compares it with the carried ``reserved`` and ``reserve_slot``. A mismatch is reported by ``$error`` with the bank, tag, source walker, cycle and both values, and Verilator stops the run there. The signals are sampled at the falling edge of ``clk``, and the cycle number is the bench's own.

The bank uses the slot only in the cycle in which it decides the head insert (``start_insert`` or ``handback_now``), which is the only cycle in which a wrong value could change its behaviour. The check compares in every cycle that the insert waits at the head, which is the stronger rule. It holds because a visit's slot fields are written only when the visit is allocated, and a visit whose insert is out cannot retire before the bank answers it. Heads from the other walkers are compared too, and must carry 0. A decision with an empty queue would fall outside the compared cycles, so the check reports it as a mismatch. Each run ends with one line, which the bench targets leave out when they judge the run, for example:

.. code-block:: text

   carry check: 3193 head cycles compared, 16 with a carried slot (banks 0 15 0 1), 16 of 1490 decisions on a carried slot (walkers 0 15 0 1), 0 mismatches

The port trace, bound into ``bcp_engine`` when ``BCP_PORT_TRACE`` is defined, writes every port of the engine, inputs and outputs in port order, as one hex line at each falling edge of ``clk`` from the first release of ``rst_n``, to the file given by ``+port_trace=FILE``. ``make port-trace-compare`` builds the bench with ``make bench``'s options on the RTL of ``PORT_TRACE_BASE`` (release 1.5's commit 4d527f9 by default, taken with ``git archive``, leaving out the files of units that the base lacks) and on ``BENCH_RTL`` (``rtl`` of the working tree), with the working tree's bench in both. It runs every run of design.json on each build and compares the two traces of each run with ``cmp``. A missing trace or any difference fails the target, which prints the first differing cycle after reset and both lines.

On the RTL of commit ae33e67 (60dea6d before it was taken onto main) every run passed with the check, no mismatch was reported, and all twelve pairs of traces were identical:

=========================== =========== ============= =============== ============
Run                         Head cycles With a slot   Slot decisions  Port trace
=========================== =========== ============= =============== ============
directed                    120         0             0 of 52         27,510, same
relink                      3,193       16            16 of 1,490     82,145, same
errors                      6           0             0 of 6          48,879, same
table                       0           0             0 of 0          26,932, same
random, seed 1              7,220       3             1 of 2,506      29,338, same
random, seed 2              7,401       0             0 of 2,490      28,918, same
random, seed 2, heavy       17,410      0             0 of 4,782      37,132, same
reset_core, seed 3          84          0             0 of 25         37,016, same
reset_apb, seed 4           2,862       0             0 of 1,110      9,652, same
reset_both, seed 5          147         0             0 of 53         19,950, same
workload                    53,935      0             0 of 18,535     114,900, same
testmode                    0           0             0 of 0          2,567, same
=========================== =========== ============= =============== ============

Head cycles are the cycles with an insert at a head, summed over the banks, and slot decisions are the decisions on a carried slot against all decisions. The port trace column gives the cycles compared.

Both checks were seen to fail on a copy of the RTL outside the repository in which the carried slot is always 0 (``insert_reserve`` tied to 0, which brings back finding T6). ``make bench BENCH_RTL=...`` stopped two runs at the carry check, and ``make port-trace-compare BENCH_RTL=...`` found the same two runs different. The other ten runs carry no slot and passed on the copy:

=============== ================================================================= ===========================================================
Run             Carry check                                                       Port trace
=============== ================================================================= ===========================================================
relink          cycle 63345, bank 1, tag 6: carried 0, select 453                 first difference 63311 cycles after reset, ``imp_valid``
                (case ``handback_move_in_bank``)                                  and ``imp_data`` of a beat that the copy sends later
random, seed 1  cycle 22386, bank 3, tag 0: carried 0, select 180                 first difference 24572 cycles after reset, ``imp_valid``
                                                                                  and ``imp_data``
=============== ================================================================= ===========================================================

Without the check the copy fails the relink run at cycle 63574 (``handback_move_in_bank``, the watch took a new entry of bank 1), but it passes random seed 1, where only the port trace and the check see the change.

Reserved inserts are rare in the runs of design.json: 17 in all, 16 of them in the hand-back cases of the relink run, and one in random seed 1, which waited three cycles at the head. None comes from walkers 0 and 2, which is why ``make bench`` adds the run below. Both checks hold with ``scan_en`` low, the only value that ``bcp_tb`` drives. With ``scan_en`` high the clock gate of the bank's first queue entry is open, the entry reloads from the second one every cycle, and the two RTLs could then select different slots for a stale head.

Hand-back moves in every bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the runs of design.json, ``make bench`` runs those listed in ``tb/bench_extra_runs.txt`` (``BENCH_EXTRA``), one a line with its image folder and its plusargs, and judges them in the same way. The bench reads its images from ``tests/cases/bench`` under the folder in which it runs, so each listed run is started in a folder of its own (``build/tb/extra_1`` for the first) in which that path is a link to the run's image folder. The one listed run is ``+test=random +seed=7 +carry_every_walker`` on ``tests/cases/handback_moves``, whose database is named ``random`` because that is the one the random run loads. It is written by ``model/gen_handback_moves.py`` (``make moves-cases``) for the build's ``NUM_VARS``. The seed is odd because the random run loads ``random_wide`` for even seeds when ``NUM_VARS`` is 1,024.

The database holds 144 races, 36 for each bank b. In a race the list of a literal p of another bank holds (p, -r) and, directly behind it, (p, w, r, l), with r and l in bank b and w in a third bank. When p becomes false, the first visit implies -r after the second one has found r free, so the second visit's insert into the list of r reaches bank b after walker b has read the head of r, and it is handed back. The hand-back visit finds p false and l free, and its insert into the list of l carries the reserved slot. No variable is shared between races, and every bank holds 144 entries. A race moves its watch for good, so it can hand back only once. The random controller's assigns start the races in random order at random gaps.

The carry check counts the reserved inserts of each source walker (``head_source``) where the bank decides them, and the summary gives them after the decisions on a carried slot. Under ``+carry_every_walker`` it also prints ``BENCH FAIL: carry check: walker N sent no reserved insert`` for every walker that sent none. The check prints this at the end of simulation, after the bench's own last line, so it is the line by which the bench targets judge the run. On the RTL of commit 2850399 the run passed with these figures:

========================================= ======== ======== ======== ======== =====
Reserved inserts                          Walker 0 Walker 1 Walker 2 Walker 3 All
========================================= ======== ======== ======== ======== =====
runs of design.json (relink, random 1)    0        15       0        2        17
hand-back moves, seed 7                   13       9        12       11       45
whole bench                               13       24       12       13       62
========================================= ======== ======== ======== ======== =====

.. code-block:: text

   +test=random +seed=7 +carry_every_walker on tests/cases/handback_moves: BENCH PASS
     carry check: 368 head cycles compared, 45 with a carried slot (banks 13 9 12 11), 45 of 277 decisions on a carried slot (walkers 13 9 12 11), 0 mismatches

The run takes 22,082 cycles (26 µs simulated) and 3.0 s of Verilator's wall time within ``make bench``, against about 57 s for the twelve runs of design.json on the same machine. HANDBACKS reads 50 at the end, of which 10 had happened by cycle 3,770 and 42 by cycle 14,089, since the races are used up. No reserved insert was handed back again. A listed run is repeated by hand in its own folder, for example ``cd build/tb/extra_1 && ../obj/bench +test=random +seed=7 +carry_every_walker``.

The race depends on the walker's timing. Trial databases with the same races gave 0 to 3 reserved inserts a walker when the moving clause was two entries behind (p, -r) or ahead of it, while the committed order gave 7 to 17 a walker for each odd seed from 1 to 15. A change of the walker's pipeline can therefore take the hand-backs away, and the run will then fail at the per-walker count rather than pass with nothing compared.

On the copy of the RTL with ``insert_reserve`` tied to 0, ``make bench BENCH_RTL=...`` failed the new run at its first reserved insert, 64 cycles after the load, as well as the relink run and random seed 1 as before (10 runs passed, 3 failed):

.. code-block:: text

   %Error: bcp_carry_check.sv:53: Assertion failed in bcp_tb.dut.u_carry_check_2: carry check: bank 2, tag 0 from walker 2, cycle 2749: carried reserved 0 slot 0, walker select reserved 1 slot 236

The per-walker count was seen to fail the random run of seed 1 on the images of ``tests/cases/bench``, listed with ``+carry_every_walker`` in a list outside the repository. Its one reserved insert comes from walker 3, and the run ended with a failure line for each of walkers 0, 1 and 2.

Hand-back queue
~~~~~~~~~~~~~~~

The workload hands back about 0.0002 of its visits, so the runs of design.json never fill a walker's hand-back queue beyond its two front registers, and the SRAM behind them is reached only by a testbench of the queue alone and by the hand-back depth testbench (Hand-back depth). ``make bench`` builds ``tb/bcp_handback_queue_tb.sv`` with ``bcp_handback_queue``, the SRAM wrapper and the SRAM's model (``make queue-bench``). The testbench keeps a reference queue and, in every cycle, compares the count with it and, while the first register is valid, the first entry with the reference's oldest. The bank's rules hold throughout: a push at most every other cycle, at most 32 entries, and a take or keep only on a valid first register.

=================================== =====================================================================
Case                                Checked
=================================== =====================================================================
takes of 2 and 3 back to back       takes in consecutive cycles, after 0 to 3 idle cycles
push with take at 0, 1, 2, 31, 32   the push and the take in one cycle, then the queue emptied
port schedule at three entries      the plan's table (Hand-back queues in SRAM)
fill to 32                          emptied with a take every 4, 3, 2 and 1 cycles
pushes during takes                 at 3 and at 32 entries, a push every other cycle
random mix                          12,000 cycles of random pushes and takes
core reset with entries in the SRAM about 20 entries, a read in flight and a push waiting, then a fill,
                                    takes and another random mix
=================================== =====================================================================

Every case but the pushes during takes and the random mixes must give the first entry in every cycle in which a flop queue would, and fails on a cycle with a nonzero count and the first register empty. In those three, such a cycle is allowed only with the signature of the plan's rule 5 (a push two cycles before and a take in the cycle before), which is the only way the plan gives for it. The random mix takes ``+seed=N`` and ``+mix_cycles=N``. Thirty seeds at 40,000 cycles passed. The case of pushes during takes at 32 had 13 such cycles, and the random mix 945 in 12,000.

``make queue-bad`` builds the testbench on two faulty copies of the queue, each a patch under ``tests/cases``, and passes only if both fail:

======================================= ========================================= ==========================================
Patch                                   Fault                                     First failure
======================================= ========================================= ==========================================
``handback_queue_one_front``            one front register                        back-to-back takes of 3: the first
                                                                                  register empty with 2 entries
``handback_queue_push_behind_read``     the write buffer takes the port in a      push with take at 31: the first entry
                                        cycle with a read, whose data is lost     differs from the reference
======================================= ========================================= ==========================================

Control writes
~~~~~~~~~~~~~~

``make bench`` then runs ``make control-bench``, which builds ``tb/bcp_control_tb.sv`` on the same file list. It is a top of its own with the ports, checker and tasks of ``bcp_tb`` and three cases, each a run of its own, the first two on the ``full`` database. ``+test=clear_error`` reaches the error as the errors run does and writes ``CTRL.CLEAR``. COMMANDS must then read 0, STATUS.ERROR must still read 1 at once and 400 cycles later, ``dec_ready`` must stay low in every cycle with an ASSIGN waiting, and the fence ahead of the error must stay unanswered. ``+test=run_restart`` relinks the clause (a2, b2, z, z2) into bank 2 and back to bank 0, which leaves BANK_FREE2 at 420 with 419 at the fewest, and then writes ``CTRL.RUN``. In every bank the fewest free entries must then equal the free entries, which must not change. STATUS, CONFIG and the 15 counters must read as before, and ``dec_ready`` must stay high through the write. A relink into bank 2 must then bring both fields to 419, and the clause must still imply a2.

``+test=flush_after_assign`` loads the ``basic`` database and takes four variables that are in no clause. For each pair (x, y) it sets x false and fences, and then sends ASSIGN x y and a FLUSH on consecutive edges with the engine settled and ``imp_ready`` high, once with the new-level bit clear and once set. A (x) meets the other value, so exactly one CONFLICT lane must come before FLUSH_DONE. B must have been written as well, so an ASSIGN of not-y after FLUSH_DONE must meet a CONFLICT lane before its fence. The checker takes y as true from the transfer on, so a missing lane also fails the checker at the fence.

``make control-bad`` runs each case on a copy of the RTL with the fault of a patch under ``tests/cases``, and passes only if every copy fails:

============================= ======================================== =====================================================
Patch                         Fault                                    First failure
============================= ======================================== =====================================================
``ctrl_clear_clears_error``   CLEAR clears STATUS.ERROR and the        ``dec_ready 1 after the ERROR lane, expected 0``
                              trail's error
``ctrl_clear_clears_status``  CLEAR clears STATUS.ERROR, which is then ``STATUS 0x16 after CTRL.CLEAR, ERROR expected still
                              set only by a new error                  set``
``ctrl_run_keeps_fewest``     RUN restarts the fewest free entries     ``BANK_FREE2[24:16] reads 419 after RUN, 419 before,
                              only in the load state                   expected 420``
``flush_drops_assign_b``      a FLUSH drops the head ASSIGN between    ``ASSIGN -1 met the other value but no CONFLICT lane
                              its two passes, so B is never written    came before the fence``
============================= ======================================== =====================================================

Hand-back depth
~~~~~~~~~~~~~~~

A walker's hand-back queue fills only while the walker is busy and the bank keeps handing back, which the bench's own databases never bring about. ``make bench`` therefore also runs ``make depth-bench``, which builds ``tb/bcp_handback_depth_tb.sv`` on the same file list. It is a top of its own with the ports, checker and tasks of ``bcp_tb``, and it loads the database ``depth`` from ``tests/cases/handback_depth`` by setting the tasks' image folder. The images are written by ``model/gen_handback_depth.py`` (``make depth-cases``). The sign-off configuration ``bcp_engine_handback_sram`` lists the testbench as an extra bench with ``+seed=1``, so its coverage and mutants see the queue SRAM.

The database holds one group for each bank b. Literals a and r of bank b head lists of skips, on blockers that are made true before the first group, and each other bank holds a list of 10 clauses (p, x, r) with x free. A group then runs as follows:

#. One level assigns !a and the three !p. Walker b walks the 60 skips of a, and its reads take bank b's port ahead of every insert (Microarchitecture, section Watch bank). A walk of skips never fills the walker's slots, so the reads go on for the whole list. The other walkers find r free as the first candidate of their clauses, and up to eight inserts of each wait for the port.
#. 30 cycles later (``+target_gap``), !r is assigned. Walker b reads the head of r once a is done, so the waiting inserts are handed back while it walks the skips of r. A walker takes a hand-back only with its chase idle, so the queue holds them until the list of r ends.
#. In groups 2 and 3 every x is assigned true behind r, so the hand-back visits are skips, and the lists of r are short (28 and 12 entries against 60 and 44). Walker b then takes hand-backs while the bank still pushes them, and some pass from the write buffer straight to the front.
#. A fence ends the level and the closure is checked. In groups 0 and 1 each of the 30 moving clauses must imply its x. Every group must raise HANDBACKS by at least 12. The level is then undone.
#. The moving clauses stay watched on r after the undo. A second level assigns !r and the three !p together with every x free, so walker b visits each relinked entry with a blocker that is not true and fetches its clause through the pointer that came back from the queue. Each of the 30 moving clauses must imply its x again, and the level is undone. In groups 2 and 3 this is the only step that reads back what a relinked entry carried through the queue's SRAM, because their hand-back visits were skips.

The run ends with a check of every counter. It takes about 5,100 cycles (6 µs simulated) and 0.4 s of Verilator's wall time. For ``make bench`` only, ``tb/bcp_queue_depth.sv`` is built in under ``BCP_QUEUE_DEPTH``. The probe records the most entries of each walker's queue and of its SRAM, the SRAM's writes and reads, and the cycles in which the write buffer forwards to the front. It prints them at the end and fails the run when a walker's queue never held ``DEPTH_MIN`` entries (6 by default). On the RTL of release 1.5 the run gave:

=========================== ======== ======== ======== ========
Queue                       Walker 0 Walker 1 Walker 2 Walker 3
=========================== ======== ======== ======== ========
most entries                23       23       15       7
most words in the SRAM      21       21       12       4
SRAM writes (and reads)     21       21       21       5
forwards from the buffer    0        0        0        3
HANDBACKS in the group      23       23       23       23
=========================== ======== ======== ======== ========

Of the 30 moving clauses of a group, at most 24 can wait for the port, eight in the slots of each of the three other walkers, and 23 were handed back in every group. The depth depends on the gap before !r. With a gap of 10 cycles walker 0 held 5 entries and the run failed at the HANDBACKS check of group 0, and with no gap or 5 cycles nothing was handed back. A gap of 15 cycles gave 14 entries in walkers 0 and 1, and gaps of 25 to 40 cycles gave the figures above. The probe's check catches a change of the walker's timing that takes the depth away.

``make depth-bad`` builds the testbench on a copy of the RTL with the fault of a patch under ``tests/cases``, and passes only if the run fails:

================================ ============================================ ===============================================
Patch                            Fault                                        First failure
================================ ============================================ ===============================================
``handback_sram_clause_bit``     bit 10 of the SRAM's write data (bit 1 of    group 3, second level: ``FENCE_DONE 17: the
                                 the clause pointer) stuck at 1, walker 3     closure makes +221 true, but no lane said so``
                                 only
================================ ============================================ ===============================================

A stuck bit of the SRAM's word is seen only when the entries written to the SRAM hold both values of that bit. Every bit of the clause pointer and of the reserved entry (the slot field) was forced to 0 and to 1 in each walker's SRAM, and the run missed the following:

======== ============================== ============================== ================== ==================
Walker   Clause bits stuck at 0         Clause bits stuck at 1         Slot bits at 0     Slot bits at 1
======== ============================== ============================== ================== ==================
0        6, 7                           none                           4 to 8             8
1        3, 4, 5, 7                     6                              4 to 8             5, 6
2        7                              6                              6, 7, 8            6
3        7                              4, 5, 6                        4 to 8             5, 6, 7
======== ============================== ============================== ================== ==================

Without the second level, the only faults of the reserved entry that were seen were bit 3 stuck at 1 in walker 2, and the only faults of the clause pointer in walkers 2 and 3 were bit 7 stuck at 1. The head and blocker fields were not part of the sweep.

Netlist simulations
-------------------

Two short testbenches run on a netlist of the flow in the four-state simulator: the scan shift and the reset. They take the placed netlist ``build/flow/5_place.v`` unless ``GATE_NETLIST`` names another, such as the routed one. The cells are simulated with the kit's behavioural models, timing checks and delays left out, and the SRAMs with the models in ``tb/models``. Every flop and memory row starts unknown. The kit has models of its RVT cells only, so the build copies them under the LVT, SLVT and SRAM suffixes.

Scan shift
~~~~~~~~~~

``scripts/scan_chains.py`` traces each chain in the netlist from ``scan_in`` to ``scan_out``, through the SI and QN pins of the scan flops and any buffers and inverters between them, and gives the testbench each chain's length and whether it inverts. The trace itself fails when a chain forks or ends anywhere but its own ``scan_out``, when a scan flop lies on no chain, when the lengths differ by more than 10%, or when a flop other than a synchronizer stage is not a scan flop.

``tb/scan_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1 and the other inputs idle, runs ``clk`` at the shift period of 10 ns, and shifts its own pseudo-random stream into each chain for the length of the longest chain plus 2,048 cycles (``SCAN_WINDOW``). A bit driven into ``scan_in`` before a rising edge must appear at ``scan_out`` exactly the chain's length of cycles later, inverted if the chain inverts. The bits before that are unknown and are not compared. Every bit of the window must be known and equal, and otherwise the chain fails, with the length and polarity at which the stream does leave the chain, if any. The run prints one PASS or FAIL line for each chain and ends with ``SCAN PASS`` or ``SCAN FAIL``.

Reset
~~~~~

``tb/reset_tb.sv`` runs ``clk`` at 1.1765 ns and ``pclk`` at 10 ns in functional mode (``test_mode`` and ``scan_en`` at 0), with every other input low. ``rst_n`` falls at 5.3 ns and ``presetn`` at 12.7 ns, and each is held low for its minimum length of 40 ns. The control outputs are checked as follows:

================================ =====================================================================
Output                           Checked
================================ =====================================================================
``dec_ready``, ``imp_valid``,    low 10 ps after ``rst_n`` falls and at every falling edge of ``clk``
``ld_ready``                     while it is low
``pready``, ``pslverr``          low 10 ps after ``presetn`` falls and at every falling edge of ``clk``
                                 while it is low
all five                         neither X nor Z at each of the 400 falling edges of ``clk`` after both
                                 resets are released (``RESET_CYCLES``)
``ld_ready``                     high within 8 cycles of the release of ``rst_n``
================================ =====================================================================

The data outputs are not checked. The run prints how many of their bits are still unknown, and ends with ``RESET PASS`` or ``RESET FAIL``.

Bad netlists
~~~~~~~~~~~~

Each check has a target that runs it on a copy of the netlist with one planted fault, made by ``tests/cases/netlist_bad.py``, and passes only if the check refuses that copy for that fault.

================== ========================================================= ==========================================
Target             Fault                                                     Must give
================== ========================================================= ==========================================
``scan-sim-bad``   the SI pin of the middle flop of chain 5 moved to the     the trace reports the fork, and the
                   net that feeds its predecessor's SI pin, so the chain     simulation fails chain 5 and no other
                   skips one flop
``reset-sim-bad``  the input of the D driver of ``imp_valid``'s register     ``imp_valid`` unknown after reset
                   that carries the core reset tied to its released value,
                   or, where the reset comes through the enable logic,
                   D fed from the register's own output
================== ========================================================= ==========================================

The script finds the reset input by three-valued propagation through the cells' Liberty functions: a reset net is one that has one value with both resets asserted and the other with both released. The scan bad run compares against the chains traced in the unbroken netlist.

Running
-------

=========================== ======================================================================================
Target                      Does
=========================== ======================================================================================
``make cases``              writes ``tests/cases/bench`` from the model
``make moves-cases``        writes ``tests/cases/handback_moves`` from the model
``make depth-cases``        writes ``tests/cases/handback_depth`` from the model
``make depth-bad``          the hand-back depth testbench on a copy of the RTL with a planted fault
``make eco-src``            makes the patched copy of release 1.2, whose design.json the bench targets take as
                            ``BENCH_JSON``
``make bench``              builds the bench with Verilator and the carry check, runs every run of design.json
                            and then those of ``tb/bench_extra_runs.txt``, the queue's, the control and the
                            hand-back depth testbenches
``make control-bad``        the control cases on copies of the RTL with a planted fault
``make queue-bad``          the queue's testbench on copies of the queue with a planted fault
``make bench-4state``       runs every run in the four-state simulator (its command is in tools/)
``make port-trace-compare`` builds the bench on the RTL of ``PORT_TRACE_BASE`` and on ``BENCH_RTL``, runs every
                            run of design.json on both with the port trace and compares the traces
``make scan-sim``           traces the scan chains of the netlist and simulates the shift
``make scan-sim-bad``       the scan check on a copy of the netlist with one chain broken
``make reset-sim``          simulates both resets on the netlist
``make reset-sim-bad``      the reset check on a copy of the netlist with one register's reset removed
=========================== ======================================================================================

The images of ``tests/cases/capacity`` are written by ``python3 model/gen_capacity_cases.py``, which takes no input but the model. The bench targets write their logs to ``build/tb``, and the netlist targets to ``build/gates``. A run passes only when ``BENCH PASS`` is its last line, leaving aside the simulator's own lines that begin with ``-`` and the carry check's summary. A summary of elaboration warnings that the four-state simulator prints after the run therefore fails a run that passed, as it did for all 12 runs at commit a8ec973 until a signal used ahead of its declaration was moved (commit bbb53cc). The four-state command sets no thread count, so it uses as many threads as the simulator chooses (about three and a half cores were seen). It was run with one thread for the record of commit bbb53cc by overriding ``bench_sim`` on the make command line. ``make ci`` runs the four netlist targets on the netlist after global placement, and ``make signoff`` runs the two checks on the final netlist, where they passed on the layout of run route-3. A single run can be repeated with ``build/tb/obj/bench +test=NAME +seed=N``, and ``+verbose`` prints every command and lane. ``BENCH_RTL`` names the RTL folder that the bench targets build (``rtl`` by default), which is how a copy of the RTL with a planted fault is run.

The bench was seen to fail on a stand-in engine with five deliberate faults: an implication with a wrong reason clause, a dropped FENCE_DONE, a COMMANDS counter that skips opcode 0, a relinked watch that is lost, and an implication sent after the fence that should follow it.

Each named case was seen to fail on a copy of the RTL with one planted fault, run with the cases ahead of it left out where an earlier case failed first:

=================================================================== ====================================
Planted fault                                                       Case that failed
=================================================================== ====================================
a hand-back that stays is never linked back                         ``dir_keep_after_unlink_order``
an unlink after a kept entry clears the other half of its row       ``dir_entry_row_insert_unlink``
implications during a flush are sent but not written to the table   ``dir_flush_drain_implications``
the head-read record is cleared only by a core reset                ``dir_unassign_clears_head_record``
a clause fetch ignores the clause lock                              ``dir_clause_lock_two_walkers``
=================================================================== ====================================

With every case in place, the last two faults are first caught by ``dir_head_row_two_inserts``. That case, which also relinks into rows shared with unlinked entries, passes with the unlink fault, because its unlinks start from the head.

Mutants
-------

The sign-off's mutant check draws 30 mutants over all modules and 20 more in control logic, and runs every bench run against each. At commit ad038d9 eight of them survived every run. Each survivor is answered below, by a named case that was seen to fail on a copy of the RTL with the mutant written in by hand and to pass on the RTL, by the reason why it cannot change a port, or as open.

====== ========= ================================================================ ==============================================
Mutant Draw      Change                                                           Answer
====== ========= ================================================================ ==============================================
3      all       ``bcp_imp_out.sv:103``, bank 1, row 3: the fifth lane of a       ``five_lanes_a_cycle`` fails in round 18: one
                 cycle whose first place is row 2 of bank 1 is not written, so    clause is named twice and one not at all
                 an old lane leaves in its place
23     all       ``bcp_walker.sv:790``, walker 2: a visit whose candidate is not  open (below)
                 false and whose insert register is busy stays in the test state
                 instead of waiting to insert
26     all       ``bcp_fetch_xbar.sv``, request grant of bank 1: bit 1 of the     equivalent (below)
                 grant from the first step cleared where the second step adds
                 its walker
91     control   ``bcp_walker.sv:846``, walker 0: a hand-back visit takes the     ``kept_watch_blocker`` fails in bank 0: one
                 blocker field of the watch row on the read port instead of its   relink and no skip
                 own blocker
92     control   ``bcp_walker.sv:846``, walker 1: a hand-back visit keeps the     ``kept_watch_blocker`` fails in bank 1: one
                 blocker of the slot's previous visit                             relink and no skip
98     control   ``bcp_walker.sv:548``, walker 2: the fetch is never sent with    ``walker_latency_equal`` fails: 16, 16, 17
                 the blocker check, so every fetch leaves a cycle later           and 16 cycles in walkers 0 to 3
99     control   ``bcp_apb.sv:117``: the read data is captured at every ``pclk``  equivalent (below)
                 edge except the one that sees the acknowledge
106    control   ``bcp_fetch_xbar.sv:115``, walker 0: the row turn stays at bank  open (below)
                 0, so its rows have a fixed priority
====== ========= ================================================================ ==============================================

The cases each check a rule of the specification that no earlier run reached:

============================== ========== ===========================================================================
Case                           Run        Rule and stimulus
============================== ========== ===========================================================================
``final_test_waits_for_lanes`` directed   A visit that has to wait for room on the implication port must still finish. On the
                                          basic database every filler of the four skip lists is made false, t is unassigned,
                                          and the chain of 40 is started with ``imp_ready`` held low until the engine holds
                                          back lanes. A PROPAGATE of each listed literal then walks its list again, every
                                          candidate is false and the last test of each visit needs a lane. After ``imp_ready``
                                          returns, t and the whole chain must be implied and the fence answered.
``walker_latency_equal``       directed   The clause fetch leaves in parallel with the blocker check (plan, section Pipeline
                                          and budgets), in every walker. An ASSIGN of ``chain(k)`` for k from 36 to 39, alone
                                          in the engine, walks one binary clause in bank k mod 4, and the cycles from its
                                          transfer to the IMPLIED lane of ``chain(k + 1)`` must be equal in the four banks.
``kept_watch_blocker``         relink     A watch whose blocker is true is skipped (plan, section Function), and a kept
                                          hand-back is the entry of its insert, whose blocker is the clause's other watch. On
                                          eight more copies of the handback database, two in each bank, the gap at which
                                          ``dir_keep_ahead_of_walk`` first handed back is repeated until a copy hands back,
                                          so that y is implied and the watch kept on r. Then y is assigned true and r false,
                                          and the walk of r must give exactly one visit, one skip and no relink.
``five_lanes_a_cycle``         errors     Every conflict leaves on the implication port once. On the deferred database the
                                          four sources are made true and all 360 targets false, the sources are unassigned
                                          and then assigned false, so the four walkers find a conflict at every visit. In the
                                          same cycles 80 ASSIGNs of targets' other values give CONFLICT lanes without reason
                                          from the trail. The lanes must name all 360 clauses once, with 80 no-reason
                                          conflicts. This is repeated in 32 rounds, and round n first sends n ASSIGNs that
                                          meet the other value, which moves the five-lane cycles of the round by n places in
                                          the output queue.
``five_lanes_after_stall``     errors     The same rule, database and shift per round as ``five_lanes_a_cycle``, in eight
                                          rounds, with ``imp_ready`` held low from the ASSIGNs of the sources until 400
                                          cycles after the last ASSIGN of a target has been queued. By then the four walkers
                                          and the trail all wait for room in the output queue. When ``imp_ready`` returns,
                                          the walkers' first conflicts and a conflict from the trail reach the queue in the
                                          same cycle.
============================== ========== ===========================================================================

At the freeze, ``five_lanes_a_cycle`` was the only run that reached the fifth-lane write of the output queue. A mutant there shows only when the fifth lane falls on one place of the 32, which is why the case has 32 rounds. An earlier version with 12 rounds, which varied only the spacing of the trail's conflicts, produced 20 five-lane cycles on 12 places and missed the mutant. ``kept_watch_blocker`` fails if neither the gap that the keep cases found nor the next one hands back in a bank, because the case would then check nothing there.

``final_test_waits_for_lanes`` was written for a reading of mutant 23 in which the visit leaves the test state for the free state, and it fails on a copy of the RTL with that change in walker 2 (the fence is not answered in 20,000 cycles). The sign-off's mutant 23 drops the move to the insert state instead, which the case does not reach. The case stays, because no other run makes a visit wait for a lane before its last test.

Draw at bbb53cc
~~~~~~~~~~~~~~~

The check on the RTL of commit bbb53cc left six survivors. Mutants 92, 94 and 102 are discussed under Results. The other three are answered here:

====== ========= ================================================================ ==============================================
Mutant Draw      Change                                                           Answer
====== ========= ================================================================ ==============================================
3      all       ``bcp_imp_out.sv:110``: the fifth lane of a cycle is written to  ``five_lanes_after_stall`` fails in its first
                 the row of the first place instead of the next row, where the    round: a CONFLICT lane without reason for a
                 first place's own write wins, so the fifth lane is lost and an   literal with no ASSIGN of it queued
                 old word leaves in its place
29     all       ``bcp_fetch_xbar.sv:47``, request grant: bit 1 of the vector     equivalent (below)
                 left by the earlier steps cleared where a later step adds its
                 walker
109    control   ``bcp_fetch_xbar.sv:115``, walker 0: the row turn stays at bank  open (below)
                 0, so its rows have a fixed priority
====== ========= ================================================================ ==============================================

On this RTL, ``five_lanes_a_cycle`` no longer brings five lanes together. A copy of the RTL that prints every five-lane write gave none in ``five_lanes_a_cycle`` and 40 in ``five_lanes_after_stall``, five in each round, with the write pointer at every value mod 4. The case was seen to fail on a copy of the RTL with mutant 3 written in by hand (``BENCH FAIL: five_lanes_after_stall: cycle 34590: CONFLICT +13 by 0.0 no-reason: no queued ASSIGN of this literal meets the other value``) and to pass on the RTL. The case was added in commit 3d83494, and at that commit every run passed in Verilator (``make bench``, 12 of 12). The sign-off's mutant check was not run again.

Equivalent mutants
~~~~~~~~~~~~~~~~~~

Mutant 26 cannot change any value. The request arbiter builds each bank's grant vector step by step from the bank's turn, and a step ORs its walker's bit into the vector only when no earlier step has found a requester. The mutated OR is the second step's, and its first operand is the vector left by the first step. Whenever the second step's condition holds, the first step granted nothing, so that operand is all zeros and clearing its bit 1 leaves the result unchanged. The sign-off's proof did not finish on this design within its time limit, which is why the mutant is reported as a survivor.

Mutant 29 of the draw at bbb53cc is the same kind of change at any step of the same arbiter. After synthesis each step is a multiplexer whose select is the step's condition and whose data input is the vector left by the earlier steps ORed with the step's walker bit. The mutant clears bit 1 of that vector at the OR. Bit 1 is set only if an earlier step granted walker 1, and that step also set ``found``, so the step's condition is false and the multiplexer passes the vector around the OR. Whenever the OR's output is selected, the vector is all zeros. The result is therefore the same in every cycle.

Mutant 99 changes the read-data register of the APB side, but never ``prdata``. The ``clk`` side writes its read data in the same edge in which it raises the acknowledge, and holds it until the acknowledge has fallen again, which needs the request to drop first. The APB side sees the acknowledge through two flops, so its capture edge comes at least two ``pclk`` edges after the data was written. The mutant captures at the edge before the capture edge instead, when the data is already the same, and again at the edge after it. ``prdata`` shows the register only in the one ``pclk`` cycle after the capture edge and 0 otherwise, so it carries the same value in both designs. This holds in test mode as well, where the APB side runs on ``clk`` through the same two flops. A presetn that abandons an access lasts at least 40 ns, long enough for the ``clk`` side to lower its acknowledge before a new access starts.

Draw of release 1.1
~~~~~~~~~~~~~~~~~~~

Two survivors of the draw on the gated RTL (Results) were escapes of the bench, and release 1.2 adds a case for each. Each case was seen to fail on a copy of release 1.1's RTL with the mutant written in by hand, run with the bench of release 1.2 less the cases that need the ECO's RTL, and the other eleven runs passed on both copies.

====== ========= ================================================================ ==============================================
Mutant Draw      Change                                                           Answer
====== ========= ================================================================ ==============================================
0      all       ``bcp_watch_bank.sv:280``, bank 1, slot 168: the slot's free     ``released_entries_reused`` fails:
                 bit is written with 0 instead of ``free_set``, so an entry       ``cycle 61000: lists returning to the bank:
                 that a release frees stays in use                                ERROR lane (no free entry, bank 1)``
94     control   ``bcp_walker.sv:1041``, walker 2, slot 5: the condition of the   ``kept_blocker_every_slot`` fails: ``walker 2:
                 blocker's load is inverted, so the register loads when its gate  the walks of r gave 8 visits, 7 skips and 1
                 opens for a no-space answer and holds its old value at a new     relinks, expected 8, 8 and 0``
                 visit
====== ========= ================================================================ ==============================================

The cases are wider than the two mutants. ``released_entries_reused`` releases and takes again every entry of bank 1 from slot 92 to 451, and ``kept_blocker_every_slot`` keeps a hand-back in each of the eight slots of all four walkers, so a like mutant at another of those slots of bank 1, or in another slot or walker, fails them too.

Open survivors
~~~~~~~~~~~~~~

Mutants 23 and 106 of the freeze and mutant 109 of the draw at bbb53cc are not equivalent, and no case kills them.

With mutant 23, a visit in walker 2 that finds its candidate not false while the insert register is busy stays in the test state, so it is tested again until a test finds the register free, instead of waiting to insert. The insert leaves a cycle or more later, or, if the candidate has become false in the meantime, the walker goes on to the next candidate. Both outcomes are allowed, and the delay shows only when the insert register is busy. A trial case that walked, in each bank in turn, one list of twelve watches relinking into one other bank (each bank a rotation of the others) gave 65 cycles from the ASSIGN to its fence in all four walkers, with the mutant as without it, so the delay was absorbed by the target bank's insert queue. The case was not kept.

With mutant 106, walker 0 takes rows that reach it in the same cycle from several clause banks in bank order instead of round robin. No row is lost or starved, since walker 0 stops fetching once its visits in flight are full, so the only effect is the order and timing of walker 0's tests, and with them the order of its lanes. The specification does not fix the order in which a walker takes simultaneous rows, nor the order of lanes in different beats, so no check that follows from it can see the change.

Mutant 109 is the same change as mutant 106 on the RTL of commit bbb53cc: the condition of walker 0's row-turn update is held at 0, so walker 0's turn stays at bank 0. The argument for mutant 106 holds unchanged. With the mutant written into a copy of the RTL by hand, all 12 runs passed at commit 3d83494, and the only difference seen was in timing: the 5-SAT phase of the workload run gave 488 watch visits per 1,000 cycles against 477 on the RTL, with the 3-SAT figure at 475 in both.

Not covered
-----------

- The order in which a walker tests candidates is not specified, so free-entry counts are checked exactly only where a clause has one candidate.
- The internal relink cycles are seen only through the fence latency and the hand-back count, so the sweep cannot show which offsets took the hand-back path.
- A counter increment in the cycle of ``CTRL.CLEAR``, and a RUN write meeting a load beat in the same ``clk`` cycle, cannot be aimed at from the ports; both are exercised only by chance.
- ``scan_en`` is held at 0, and ``test_mode`` is raised only in the testmode run. The scan shift is simulated on the netlist only (Netlist simulations), and capture through the scan flops is not simulated at all.
- NUM_VARS other than the configured one is not tried, since the bench cannot set parameters.
- The 5-SAT instance was chosen for a short search, so the run covers 408 levels of one instance. Fifteen other seeds (1 to 4 and 5000 to 5011 but 5002) were run once through the same phase on images that are not kept, capped at 1,000 levels. All passed, at 314 to 335 watch visits per 1,000 cycles.
- In those runs a bank's fewest free entries fell to 40, which is 88 entries below the 128 free at load. That drift is more than the reserve of 72 derived in the plan (section Capacity) from 48 to 80 entries on 3-SAT. A 5-SAT database loaded to the usable entries can therefore be expected to meet no space, which the bench does not try.
- The order in which a walker takes rows that arrive together from several clause banks is not specified, so the fetch crossbar's row arbitration is not checked (mutant 106, and 109 of the draw at bbb53cc).
- A delay of a walker's insert while its insert register is busy was absorbed by the target bank's insert queue in the one case tried, so it is not seen (mutant 23).

- The bench cannot see whether an insert met the head-read record, so ``handback_no_space`` shows only that an insert into a full bank at the hand-back gap ended on its second candidate. That it was a hand-back answered with no space rests on the same gap having handed back in the same bank a few levels before.
- Only the free bits of bank 1 are all released and taken again (``released_entries_reused``). A free bit of another bank that a release fails to set is seen only where a run happens to refill that bank past it.
- A held entry that a release frees while an insert into the same bank needs an entry (Interface document, section Requests that meet) is not aimed at, because the bench cannot place an insert's port win against the release's second port cycle.
- The move of a hand-back within its bank is tried in banks 1 and 3 only, and handed back again only in bank 3.
- The mutant draw of release 1.2 is that of release 1.1, and none of its mutants lies in the lines that the ECO changed, so the mutant figures say nothing about the move within the bank. The cases for it rest on their failures on release 1.1's RTL and on the planted faults (Results).

Results
-------

Release 1.2 is release 1.1's RTL and bench with ``eco/rtl.patch`` (commit 2549785) and ``eco/tb.patch`` applied by ``make eco-src``. Its function was judged on that copy with these commands, where ``B`` is the build folder:

.. code-block:: sh

   make eco-src bench BUILD=$B BENCH_JSON=$B/eco/src/design.json BENCH_THREADS=4
   make bench-4state BUILD=$B BENCH_JSON=$B/eco/src/design.json
   signoff run signoff/bcp_engine_eco1.toml -D eco=$B/eco --only design,bench,coverage,mutants --out $B/signoff_function -j 4

=========================== ===================================== =====================================
Figure                      Release 1.1                           Release 1.2
=========================== ===================================== =====================================
bench, Verilator            12 of 12 runs                         12 of 12 runs
bench, four-state           12 of 12 runs                         12 of 12 runs
sign-off bench              16 of 16 items                        16 of 16 items, 42 s of runs
lines covered               99.9% (1,584 of 1,585)                99.94% (1,587 of 1,588)
branches covered            99.7% (597 of 599)                    99.67% (603 of 605)
mutants caught, all         28 of 30                              29 of 30
mutants caught, control     16 of 20                              17 of 20
relink run                  55,563 cycles                         82,188 cycles
=========================== ===================================== =====================================

Release 1.1's coverage and mutant figures are those of run release-1.1. Its two bench rows and its relink run were made again with the same commands on release 1.1's own files. The release run of release 1.2 (run release-1.2, commit 84ded7e) gave the same figures in the whole sign-off of the ECO's configuration, with 44 s of runs, and 24 of 24 gate-simulation runs on the synthesized and the routed netlists.

Every bench run of release 1.2 prints the figures of release 1.1: 14 cycles of relink before the fence, 4,000 visits per 1,000 cycles at peak, and 475 and 477 watch visits per 1,000 cycles on the 3-SAT and 5-SAT workloads. No case of release 1.1 moved its expected value, and every run but the relink run prints the same cycle count. The lines and branches left uncovered are those of release 1.1, the default item of the trail's opcode case (``bcp_trail.sv:435``) and the else branch of a second ERROR lane in one cycle (``bcp_trail.sv:589``). The new cases add 26,625 cycles to the relink run, and the twelve runs come to 465,443 cycles against 438,818, 6% more. The sign-off's bench check measured 42 s of runs, above the 40 s that it asks for. Run one after another from ``make bench``'s build on the same loaded machine, release 1.1's runs took 51.7 s and release 1.2's 53.6 s, so most of that time is release 1.1's own.

The new cases on release 1.1's RTL, each run alone after the gap search on a copy of the bench that selects it by a plusarg (``released_entries_reused`` runs in full every time), and on release 1.2's RTL in the relink run:

=============================== =============================================================== ==========
Case                            Release 1.1                                                     1.2
=============================== =============================================================== ==========
``released_entries_reused``     passes                                                          passes
``handback_no_space``           passes                                                          passes
``handback_last_entry``         passes                                                          passes
``handback_move_in_bank``       fails: ``the hand-back visit moved to s instead of c:           passes
                                BANK_FREE1 reads 1 and BANK_FREE0 298 (from 299)``
``dir_handback_move_full``      fails: ``move into the last entry: ERROR lane (no free entry,   passes
                                bank 1)``
``dir_handback_move_race``      fails: ``the move and the racing insert: ERROR lane (no free    passes
                                entry, bank 1)``
``handback_flush_offsets``      fails: ``variant 1, flush at offset 17: ERROR lane (no free     passes
                                entry, bank 1)``
``dir_handback_move_again``     fails: ``BANK_FREE3 reads 384, fewest 383, from 385 and 385,    passes
                                expected one entry taken``
``kept_blocker_every_slot``     passes                                                          passes
=============================== =============================================================== ==========

On release 1.1 the move within the bank takes a second entry while it holds the first, so it falls back to s or meets no space where the bank has one free entry, and dips the fewest count where it has more. In ``handback_flush_offsets`` the moving variant passes at offsets 0 to 16 on release 1.1, because there the flush stops the hand-back visit before its insert.

The four cases that pass on both releases are not about the move. ``released_entries_reused`` and ``kept_blocker_every_slot`` were seen to fail on mutants 0 and 94 (section Mutants), and the other two on a copy of release 1.2's RTL with a planted fault, switched on by a plusarg of that copy. The flush case was also run on a fault of its own:

========================================================================= ====================================================================
Planted fault                                                             Failure
========================================================================= ====================================================================
a hand-back is decided, and an entry taken, where the bank has none free  ``handback_no_space: a hand-back into a bank without a free entry``
a hand-back is answered with no space where its bank has one free entry   ``handback_last_entry: ... hand-back into the last entry: ERROR lane
                                                                          (no free entry, bank 1)``
a hand-back visit that a flush stops retires without its keep link        ``handback_flush_offsets: ... variant 0, flush at offset 5: ERROR
                                                                          lane (no free entry, bank 1)``
========================================================================= ====================================================================

On a copy of release 1.2's RTL that prints the bank's decisions, the only no-space answer to a hand-back in bank 1 from the start of the relink run to ``dir_handback_move_race`` came in ``handback_no_space``.

The sign-off's mutant check drew the same mutants as at release 1.1, since the draw follows each expression's text, and none of them lies in the lines that the ECO changed. Mutants 0 and 94 are now caught in the relink run by ``released_entries_reused`` and ``kept_blocker_every_slot``. Mutant 7 is proved equivalent as before, and so is mutant 109 of the control draw. The survivors are 11, 91, 93 and 102, the survivors of release 1.1 with the answers given for them there (table below), so the draw has no new survivor. Mutant 101, caught by the workload run at release 1.1, is now first caught in the relink run.

The release run of the gated RTL (run release-1.1, commit fdbb3b6) gave 16 of 16 bench items, 99.9% of lines and 99.7% of branches covered, and 28 of 30 and 16 of 20 mutants caught, with the same workload figures as release 1.0: 475 and 477 watch visits per 1,000 cycles, 4.0 visits a cycle at peak and 14 cycles of relink before the fence. Every bench run of the gated RTL printed exactly the lines of the ungated RTL, the simulator's own lines aside, which shows that gating moved no cycle that the bench can see. The testbench files are those of release 1.0.

The mutants are drawn from the RTL, so the draw of the gated RTL is a new one. Its survivors are listed here with the test that would catch each, for the next change of the bench, which is held as released:

========== ======================================================================= ==================================================================
Mutant     Change                                                                  Test needed
========== ======================================================================= ==================================================================
0          the free bit of entry 168 of watch bank 1 is never set again when the   a case that fills bank 1 until it must reuse every entry released
           entry is released, so the entry is lost to the free list                 before, and checks that no insert meets no space early
11         one gate of walker 2's slot 2 (replacement literal) is clocked on the   none in a cycle-based simulation: the register then changes half a
           falling edge                                                            cycle early with the value that the rising edge would take; static
                                                                                   timing sees the gate clocked from the wrong edge
91, 93     the search for a waiting insert or swap picks another slot              none: the order in which ready slots are served is free, as for
                                                                                   mutants 92 and 94 of the draw at e6c7cff
94         walker 2's slot 5 takes its start fields at a no-space answer instead   a case in which walker 2 keeps a watch from slot 5 whose blocker
           of at a new visit, so it carries the blocker of an earlier visit        differs from that of the slot's previous visit, and a later walk in
                                                                                   which the stale blocker would be true
102        the APB read data register captures at the wrong state                  none: the register holds the same value whenever ``prdata`` shows
                                                                                   it, as for mutant 102 of the draw at e6c7cff
========== ======================================================================= ==================================================================

Mutants 0 and 94 are real escapes of the bench, and mutant 11 is one that a functional simulation cannot see. Mutant 0 is not seen because no run exhausts a bank's free list after releases, and ``BANK_FREE`` counts from the bank's counter, not from the free bits. Release 1.2 adds a case for each of mutants 0 and 94 (section Mutants, Draw of release 1.1).

The release run (run release-1.0, commit 7ab0333, the RTL of the third throughput attempt) gave 16 of 16 bench items, 99.8% of lines and 99.5% of branches covered, and 28 of 30 and 16 of 20 mutants caught, in the sign-off's bench, coverage and mutant checks. Its workload figures are 475 watch visits per 1,000 cycles on 3-SAT and 477 on 5-SAT, and the relink adds 14 cycles before the fence. The case ``five_lanes_after_stall`` and the notes on the draw at commit bbb53cc (section Mutants) came after that run. With them, the function checks at commit bc146d0 caught 29 of 30 and 16 of 20 mutants, and the survivors are 29, 92, 94, 102 and 109. The figures below are those of the second attempt's RTL.

At commit e6c7cff (the RTL of the second throughput attempt, with the hand-back reserve), every run passed in Verilator (``make bench``, 12 of 12), and the sign-off's function checks (``--only lock,design,bench,coverage,mutants``) gave these figures:

======================= =====================================================================
Run                     Figures and notes
======================= =====================================================================
directed                one relink adds 15 cycles before the fence (bound 17). The peak
                        phase walks lists of 120 entries in 136 cycles and of 40 in 56, so
                        4,000 visits per 1,000 cycles with all four walkers busy
relink                  hand-backs in the sweep, then in every bank in the second pass.
                        ``dir_handback_reserve`` passes: the hand-back holds its entry, the
                        racing insert takes the second candidate, and no ERROR lane leaves
errors                  DEFERRED lanes from a filled trail, 32 rounds of ``five_lanes_a_cycle``
table                   every variable written by every walker with both values
random, three seeds     pass
reset_core              pass
reset_apb, reset_both   pass
workload                471 watch visits per 1,000 cycles over 500 levels (308 at the RTL
                        freeze), against the goal of 1,500. The 5-SAT phase gives 475
                        (328 at the RTL freeze)
testmode                120 back-to-back reads, each equal to the same read alone
======================= =====================================================================

======================== ============================== ==============================
Figure                   RTL freeze (ad038d9)           e6c7cff
======================== ============================== ==============================
bench                    every run passes               16 of 16 items pass
mutants caught, all      27 of 30 (bar 26)              28 of 30
mutants caught, control  15 of 20 (bar 14)              17 of 20
======================== ============================== ==============================

The mutants are drawn from the RTL, so the draw at e6c7cff differs from the draw at the freeze. Its survivors are 92 and 94, the walker's search for a waiting insert or a waiting swap, which picks another slot and only changes the order in which ready slots are served, and 102, the capture of the APB read data, which holds the same value whenever it can be sampled. The first two could not be told apart by a check taken from the specification, which leaves the order free. Line and branch coverage are in the whole sign-off run of the same RTL (``runs/README.rst``). The lines left uncovered at this commit are the fifth-lane branch of the output queue for a second row, the default item of the trail's opcode case, a second ERROR lane in one cycle, and the no-space answer to an insert that would have been handed back.

At the freeze, with the four mutant cases (commit fbd5605), 28 of 30 and 18 of 20 were caught, 99.68% of lines and 99.37% of branches were covered, and the survivors were mutants 23, 26, 99 and 106 of that draw (section Mutants).

The netlist simulations were run on the placed netlist of commit 7c26694 (``build/flow/5_place.v``, 112,993 instances with 8 SRAMs, 17,137 scan flops and 12 synchronizer stages), with four threads:

================= ==========================================================================================
Target            Result
================= ==========================================================================================
``scan-sim``      Passes. Fifteen chains of 1,071 flops invert and one of 1,072 does not. Each chain
                  compared 2,048 or 2,049 bits, and its first known bit left after exactly its length.
                  The simulation of 3,120 shift cycles took 2 s and 0.4 GB, and the whole target 5 s.
``scan-sim-bad``  Refused. The trace reports chain 5 forking after ``g_bank[0].u_walker.chase_slot[7]``.
                  In the simulation chain 5 fails with 1,024 of 2,049 bits wrong, because the stream
                  leaves after 1,070 shifts without inversion, and the other 15 chains pass.
``reset-sim``     Passes in under 1 s. All five outputs are low during their resets and known at all
                  400 edges, ``ld_ready`` rises 5 cycles after the release of ``rst_n``, and no bit of
                  ``imp_data`` or ``prdata`` is left unknown.
``reset-sim-bad`` Refused. ``imp_valid`` is unknown at all 400 edges and the other four outputs pass.
================= ==========================================================================================

Both checks also pass on the globally placed netlist of the same commit (``4_place_global.v``).
