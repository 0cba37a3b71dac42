power-1: clock gates on the wide registers and the SRAM clocks
==============================================================

Release 1.0 took 92.2 mW on the workload, and its power check put 22.3 mW in flops and 19.5 mW in the macros' clock pins. Only the assignment table was gated, so 21,900 flops took their clock pin's internal power in every cycle, about 1 uW each, whether they were written or not. The macro views charge 1.345 pJ a clock edge whatever the chip enable, while the bench's workload enabled the clause SRAMs in 15 to 16% of cycles and the watch SRAMs in 38% (the activity of release 1.0's power check).

The plan's section Clock gating was written first and reviewed (fourth review, G1 to G11). The RTL of commit 1d054a0 gates every register group of eight flops or more that has a write condition, 595 gates over 21,526 flops, and clocks each SRAM through a gate enabled by its chip enable. Every bench run printed the same figures as release 1.0. The layout flow moves each gate to the centre of its flops before detailed placement, and the clock tree balances the branches behind the gates against the ungated flops (Layout flow document).

The candidate was the layout of commit 1d054a0, with the scan stitch of release 1.0. One whole sign-off run (``--record`` on that layout) ended ``SIGNOFF OPEN`` with 27 checks passed and the throughput goal alone open, the power goal met::

    PASS  power        4 of 4 items passed, 2399 s
    figures: power_mw=53.954
    OPEN  goals        2 of 3 items passed, 0 s
            fail bench_watch_visits_per_kcycle: 475 (at least 1500)

Power by part, from each run's ``power/instances.tsv`` and final netlist by ``scripts/power_units.py``. A unit's mW includes its logic, and the table leaves out the 40.0 mW of SRAM power that the specification states and the power check adds.

================== ========== ============ ======== =========== ========
Part               Flops      Gated (1.0)  mW (1.0) Gated (1.1) mW (1.1)
================== ========== ============ ======== =========== ========
walkers            12,652     0%           12.82    94%         1.09
watch banks        4,412      0%           4.45     96%         0.28
clause banks       1,656      0%           1.75     95%         0.20
trail              1,340      0%           1.33     82%         0.27
implication output 1,027      0%           1.00     88%         0.13
registers          642        0%           0.69     87%         0.16
assignment table   1,340      96%          0.07     96%         0.07
load port          147        0%           0.15     0%          0.15
other logic        86         0%           1.91     0%          1.79
clock buffers      8.55 (570) 3.45 (1,183)
clock gates        0.01 (20)  0.41 (595)
SRAM views         19.51      5.94
total              92.24      53.95
================== ========== ============ ======== =========== ========

The clock tree grew from 570 to 1,183 cells, since a gate with more flops than one buffer serves gets a subtree, but the buffers behind a gate switch only when it is open, so the tree's power fell from 8.6 to 3.5 mW. The clock latency at SS rose from 248 to 276 ps and the skew from 27 to 40 ps. Clock slew at the registers is 35.4 ps, and the port registers lie within 21.1 ps of the mean.

============================ ===================== ==================
Figure                       release-1.0 (7ab0333) power-1 (flow_g2)
============================ ===================== ==================
power on the workload        92.2 mW               54.0 mW
worst setup slack (func, SS) +51.3 ps              +31.9 ps
worst hold slack             +12.4 ps              +12.7 ps
placed cells                 146,246               153,067
hold buffers                 1,862                 7,146
utilization                  61.6%                 62.8%
static IR drop               2.10%                 1.57%
line and branch coverage     99.8%, 99.5%          99.9%, 94.5%
mutants caught               28 of 30, 16 of 20    28 of 30, 15 of 20
============================ ===================== ==================

Setup fell below release 1.0's margin on a walker data path that gating does not touch: from ``g_bank[1].u_walker.ring_first[0]`` through the ring's adders into ``g_bank[1].u_walker.local_op[40]``, at +31.9 ps, with the next two paths of that group at +33.6 and +34.2 ps. It stays above the 23.5 ps that the release keeps.

Two faults of this candidate decided the next steps. 6,673 of the 7,146 hold buffers sat on scan inputs, because the chains were stitched by location alone, so most shift hops crossed from one branch of the tree to another (run power-2). Branch coverage fell to 94.5% because each gated register kept its write condition, whose hold branch the gate makes unreachable, and synthesis built a multiplexer for it that never selects (run power-3). The control mutants fell to 15 of 20 on a new draw; its survivors are listed in the Verification document.
