release-1.5.1: make signoff from a clean checkout, the mended trail and abstract
=================================================================================

One ``make signoff`` was made from a clean clone of commit 5f0f0ea in an empty folder, with ``build`` linked to an empty cache folder, ``../shared`` beside it, an empty ``HOME`` and four threads. It built the layout for 850 MHz, wrote its views, ran the whole sign-off of ``bcp_engine_handback_sram`` with ``--record``, and then the project's own checks once, on that layout. It took 116 minutes, longer than release 1.5's 72 because other runs shared the machine during its first hour. The final DEF is byte for byte that of run sram-6, made from the same files in the working checkout with eight threads.

The release
-----------

Release 1.5.1 is release 1.5 with two faults mended. The trail no longer drops the second literal of an ASSIGN whose first literal has been dispatched when a FLUSH arrives between the two passes (control case ``flush_after_assign``, which failed on release 1.5's RTL). The abstract now carries every M8 shape of the grid on its supply pins and leaves M1 to M7 open over the keep-out, with an overlap shape of the outline less the keep-out. The RTL change is one term in the flush's drop condition, and the layout files are release 1.5's, but for the abstract's script and the list of M8 shapes that the views write. Every bench figure is release 1.5's (475, 477, peak 4,000, relink fence 14), and ``make port-trace-compare`` found every port of all 12 bench runs identical cycle by cycle with release 1.5's RTL (commit 4d527f9), so no bench run meets the case.

The sign-off ended::

   SIGNOFF OPEN bcp_engine_handback_sram (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The open item is the throughput goal alone, listed in ``signoff/pending``. The own checks passed 10 of 10::

   audit: passed
   floorplan: passed
   scan_shift: passed
   reset_four_state: passed
   equivalence_final: passed
   abstract: passed
   abstract_bad: passed
   timing_model: passed
   timing_model_bad: passed
   sign-off and own checks: 10 passed, 0 failed

The abstract check's own lines::

   abstract 226.8 x 164.16 um, 425 signal pins, 2 supply pins with 4855.7 um2 of M8, obstructed M1, M2, M3, M4, M5, M6, M7, OVERLAP
   bad input closed: refused for 11 faults
   bad input swapped: refused for 1 faults
   bad input wide: refused for 23 faults

Figures
-------

Release 1.5's figures are from its record (run release-1.5, commit 058025d, coverage and mutants from commit dbf4561). The gated branches were measured with ``make clock-arrivals``, and the cell area by class with ``scripts/area_classes.py``, on this run's build.

================================= ================================= =================================
Figure                            1.5                               1.5.1
================================= ================================= =================================
die area, floorplan utilization   37,231 um2, 69.7%                 37,231 um2, 70.1%
standard-cell area                15,560.5 um2                      15,693.1 um2
flops, placed cells               19,098, 124,534                   19,098, 126,625
synthesized cells (sign-off)      112,758                           114,188
worst setup slack at SS           +52.1 ps                          +55.7 ps
worst hold slack                  +10.5 ps at FF                    +13.8 ps at FF
clock latency at SS               245 ps                            253 ps
clock slew, skew, port registers  37.2, 35.1, 28.0 ps               35.4, 32.2, 17.2 ps
gates more than 20 ps off the     0 of 479 (-14.6 to +12.5 ps at    1 of 479 at SS (-27.6 to +17.0
ungated mean                      SS)                               ps), 0 at FF (-14.2 to +14.6 ps)
power on the workload             70.0 mW                           69.8 mW
static IR drop, worst point       13.0 mV, 1.85% (VDD)              11.6 mV, 1.65% (VDD), at a leaf
                                                                    clock buffer at (173.9, 87.8) um
static IR drop at each queue SRAM 8.9 mV                            8.9 mV (VDD), 10.3 mV (VSS)
global-route edges over, repaired 1 (1 track)                       9 (1 track each)
wire length (sign-off)            980,761 um                        1,008,682 um
SLVT share                        6.30%                             6.26%
line and branch coverage          99.94%, 99.68% with the extra     99.94%, 99.68% with the extra
                                  bench                             bench (98.8%, 98.4% without)
mutants caught                    29 of 30, 17 of 20                29 of 30, 17 of 20 (survivors 11,
                                                                    91, 93, 102, as in 1.5)
bench runs in the sign-off        32 s                              48 s, with other runs alongside
timing models against the block   0.79 ps slow, 0.43 ps fast        1.03 ps slow, 0.53 ps fast
DRC, LVS                          clean                             clean
================================= ================================= =================================

Cell area by class:

================ ======================== ========================
Class            1.5 (um2, cells)         1.5.1 (um2, cells)
================ ======================== ========================
logic            7,298.4 (93,163)         7,399.6 (94,590)
flops            6,982.1 (19,098)         6,982.3 (19,098)
clock tree       398.0 (1,353)            410.1 (1,605)
hold buffers     80.3 (1,227)             115.8 (1,815)
repair buffers   721.2 (9,117)            704.9 (8,941)
spares           80.5 (576)               80.5 (576)
total            15,560.5 (124,534)       15,693.1 (126,625)
================ ======================== ========================

Flat synthesis gave 1,430 more cells than release 1.5, while ``make units`` (units kept apart) gives 114,956 cells against 115,460: the units other than the walkers, banks and table, the trail among them, grew by 58 cells, and the assignment table came out 555 cells smaller. The growth of the flat netlist is therefore synthesis taking another shape of the same logic, not the mend, and it was not traced further.

Misses
------

- Global routing left 9 gcell edges over capacity by one track after the repair, against 1 in release 1.5 and the plan's aim of none (run sram-6). Detailed routing cleared them.
- The clock gate of C3's SRAM (``g_bank[3].u_clause_bank.u_memory.u_ram_gate``) clocks that SRAM 27.6 ps before the ungated mean at SS, against the plan's 20 ps. The sign-off's setup, hold and clock checks pass with it, and no fix was tried.
- Three figures of the Integration notes (the outputs' tighter budgets in the views, the reset arcs of the timing model, read on release 1.5's layout) were not read again on this layout. A first try at reading them with a script of its own gave input hold budgets that differed by 34 to 83 ps between the written and the project's constraints, where release 1.5 found them equal, so the script did not repeat the earlier reading, and its figures are not used. The first flop of each scan input was read again: ``scan_in[4]`` alone still starts in the APB domain.
- Coverage and mutants meet their bars only with the extra bench, which counts at no ``--release`` run, as in release 1.5.
