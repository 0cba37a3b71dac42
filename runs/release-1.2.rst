release-1.2: make signoff from a clean checkout, with the first ECO
===================================================================

One ``make signoff`` was made from a clean clone of commit 84ded7e in an empty folder, with ``build`` linked to an empty cache folder, ``../shared`` beside it, and four threads. It rebuilt release 1.1's layout from the frozen files, made the ECO of release 1.2 on it (``make eco``), wrote the views of the ECO's layout, ran the whole sign-off on the ECO's configuration ``bcp_engine_eco1`` with ``--record``, and then the project's own checks on the ECO's layout. It took 102 minutes in all: 8 for the base, 5 for the ECO to GDS and its views, 66 in the sign-off command and 22 in the own checks.

The change
----------

Release 1.2 fixes review finding T6 (plan, rules 2 to 4 and 8): a handed-back watch that moves to another literal of its own bank now takes the entry held for the hand-back, so it never meets no space. ``eco/rtl.patch`` changes three files by 42 lines added and 9 removed, and adds no register: the watch bank sends its walker the tag and source of the insert at the head of its queue, the walker returns that visit's held slot if it is its own hand-back, and the bank takes that slot in place of a free-list entry. ``eco/tb.patch`` adds the full-bank phase of the relink run (Verification document, section Full bank).

The ECO
-------

The base rebuilt from the frozen files gave release 1.1's final DEF byte for byte (the same digest as the DEF of release 1.1's release run), and the sign-off's placement, slack and power checks on it gave release 1.1's recorded figures to the record's digits (own check ``base_figures``)::

    setup_slack_ns           0.036396     0.036396  same
    hold_slack_ns            0.013784     0.013784  same
    power_mw                  54.0484      54.0484  same
    cell_area_um2             17338.5      17338.5  same
    placed_cells               130349       130349  same

The patched copy synthesizes to 118,676 cells, 544 more than the base's 118,132, with the same 23,302 registers. The equivalence checker compared the two syntheses point by point and found 1,884 points that differ and none undecided, all in the watch banks and walkers:

====================================================== =======
Points                                                 Count
====================================================== =======
free bits of the watch banks                           1,680
enables of the free-list clock gates                   52
``handback``, ``free_count``, ``burst_slot``           36 each
``response_outcome``, ``entry_kind``                   8 each
SRAM chip enables and their clock gates                4 each
``state``, ``handback_valid``, ``candidate_stale``     4 each
walker ``local_valid`` and its gate's enable           4 each
====================================================== =======

The routed netlist took on the cones of those points (``Of 96026 inputs of registers, blocks and output ports 49 get another signal. 386 gates of the new netlist come``). The netlist change left the SRAM chip-enable path at -984.6 ps on global-route estimates, 17 gate levels from the bank's queue through the walker's slot select, and repair on the global routes brought it to +28.8 ps. Detailed routing of the changed nets went from 605 violations to 0, and the flow's own repair on extracted wires and its final stage followed.

==================== ======= =========================================================================
Frozen figure        Value   Made up of
==================== ======= =========================================================================
cells added          1,307   576 spare cells, 472 of the changed cones, 259 repair buffers
cells removed        32      20 gates of the old cones and 12 hold and repair buffers that fed only them
cells moved          0
cells resized        0
nets rerouted        2,012
==================== ======= =========================================================================

The frozen check kept the ports, the pins, their order, the outline, the placement of every start cell but the 32 removed, and the clock tree, whose only new sinks are the 96 spare flops. The ECO's goals on these figures (at most 1,400 added, 40 removed, 0 moved and 2,200 nets rerouted) passed.

The spares form 48 clusters on a grid of 8 by 6 at a pitch of 31.16 x 29.52 um, 12 cells each, 576 cells and 80.5 um2 in all, none farther than 23.2 um from any point of the standard-cell area (``reports/eco_spares.rpt``).

The incremental global route of the changed nets ended with 6 gcell edges over their adjusted capacity by 7 tracks in all, against 62 gcells over capacity after release 1.1's repair, and detailed routing ended clean.

Sign-off
--------

``SIGNOFF OPEN``: 28 checks passed, frozen among them, the power goal and the ECO's goals are met, and the only failing item is the throughput goal, listed in ``signoff/pending``::

    PASS  frozen       7 of 7 items passed, 460 s
            note: placement: frozen.except allows 32 changes
            note: clock_tree: frozen.except allows 96 changes
    PASS  bench        16 of 16 items passed, 662 s
            note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
    PASS  slack        45 of 45 items passed, 1538 s
    PASS  gatesim      24 of 24 items passed, 2809 s
    PASS  drc          3 of 3 items passed, 3448 s
    PASS  mutants      2 of 2 items passed, 3968 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail bench_watch_visits_per_kcycle: 475 (at least 1500)
    SIGNOFF OPEN bcp_engine_eco1 (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt,
    levels, faults, record

The other checks passed too: lock, size, structure, placement, crossings, grid, design, coverage, power, rtl, lvs, electrical, parasitics, corners, ir, equiv, macros, exceptions, constrained, clocks, sdc and routing. Structure and equiv took the spare cells without any entry. The figures that the run wrote are the ``bcp_engine_eco1`` rows of ``runs/signoff.csv``.

Own checks
----------

Twelve passed and one failed::

    audit: passed
    floorplan: passed
    scan_shift: passed
    reset_four_state: passed
    equivalence_final: FAILED
    abstract: passed
    abstract_bad: passed
    timing_model: passed
    timing_model_bad: passed
    equivalence_eco: passed
    equivalence_eco_bad: passed
    base_figures: passed
    sign-off and own checks: 12 passed, 1 failed

The audit found no removed cell, the spares included, and 4.04% SLVT. The floorplan check found every signal pin at its place in the pin table and the 96 spare flops tied off the chains, and the scan shift flushed all 16 chains of 1,455 to 1,456 flops. The timing models agreed with the routed block within 0.49 ps at the slow corner and 0.40 ps at the fast one, on 679 port checks each. The direct proof of the routed netlist against the patched RTL (``equivalence_final``) ended undecided, as on the trial layouts::

    diagnosis: points that differ, with registers paired by name or behaviour (1992): dec_ready, imp_valid, ld_ready, pready and 1988 more
    diagnosis: suspect: u_trail.ready_q$_SDFF_PP0_ (SDFHx1_ASAP7_75t_R) net _023262_, may have to be the complement of the golden's u_trail.ready_q
    Verdict: INCONCLUSIVE (exit 2): budget-exhausted the search for a relation used up its share at 507 s; no-proof no relation between the registers was found

The two-step proof passed: the routed netlist equals the copy's synthesis register by register, and that synthesis equals the patched RTL.

Figures
-------

================================== ========================== ==========================
Figure                             release-1.1 (d06c514)      release-1.2 (84ded7e)
================================== ========================== ==========================
power on the workload              54.0 mW                    54.1 mW
worst setup slack (func, SS)       +36.4 ps                   +42.4 ps
next setup path                    +56.3 ps, walker 3         +57.7 ps, bank 0 queue to SRAM chip enable
worst hold slack                   +13.8 ps                   +13.8 ps
clock slew at registers (TT)       41.1 ps                    41.2 ps
clock skew, port registers         42.8 ps, 23.9 ps           42.9 ps, 24.1 ps
clock latency (SS)                 255 ps                     255 ps
clock tree, hold buffers           1,268, 1,793               1,268, 1,786
placed cells                       130,349                    131,624
cell area, utilization             17,338 um2, 58.8%          17,474 um2, 59.1%
SLVT share                         3.83%                      4.04%
static IR drop                     1.56%, 10.9 mV             1.56%, 10.9 mV
wire length                        1,059,019 um               1,074,032 um
DRC markers in stock rules         45,246 (99 of 494 windows) 46,049 (99 of 494 windows)
line and branch coverage           99.94%, 99.67%             99.94%, 99.67%
mutants caught                     28 of 30, 16 of 20         29 of 30, 17 of 20
================================== ========================== ==========================

The worst setup path is still the one of release 1.1 inside walker 3, from ``g_bank[3].u_walker.ring_first[1]`` to ``g_bank[3].u_walker.local_op[47]``, with its capturing register behind the walker's ``u_local_gate``. The ECO left the clock tree as it was, so the capture is still clocked early against the launch (launch at 284.2 ps at SS), and the path gained 6 ps from the repair around the changed cones. The plan (section Clock tree with gates) says how a release that rebuilds every layer would balance that branch. The next path, +57.7 ps, is the new one from a watch bank's queue through its walker's slot select to the SRAM's chip enable, which the patch made.

Not done or not met
-------------------

- The direct proof of the ECO's routed netlist against the patched RTL ends INCONCLUSIVE at its 600 s budget (and after 840 s with a budget of 3,000 s, and again with the resets named in the job, each tried on the same netlist outside this run). The routed netlist is proved equal to the copy's synthesis register by register, and that synthesis to the patched RTL, by the own check ``equivalence_eco``, which refuses a netlist with one gate changed ahead of ``g_bank[0].u_watch_bank.burst_slot[0]`` (``equivalence_eco_bad``), and by the sign-off's rtl and equiv checks. The miss stays listed in ``signoff/pending``.
- The throughput goal stays open at 475 visits per 1,000 cycles.
- The bench's runs take 44 s together in the sign-off, over the 40 s that it advises; the full-bank phase added about 6% of the bench's cycles.
- The ECO's handling of an added flop (scan swap, stitching, a leaf of its gate's tree) was tried only on a stand-in patch outside the repository, since the patch of release 1.2 adds no flop.
- The SRAMs have typical views only, DRC ran on a sample of windows, no metal fill is inserted, and the kit has no antenna rules, as in release 1.1.
