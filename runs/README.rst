Runs
====

One row a run that reached a stage. Timing is at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty: by ideal clocks for the placement runs, and from the sign-off run's own extraction and timing, every mode and corner, for the routed ones (hold is the worst of the fast, typical and slow corners). Overflow is the global router's (for the ECO, the gcell edges over capacity after its incremental route), DRC the sign-off deck's markers in rules that stock blocks keep. A row whose stage is marked (est.) gives the flow's own timing after routing and the router's violations, for a candidate that had no sign-off run. Area is the placed standard-cell area without the macros (8,427 um2). Rows from speed-1 to release-1.3 are timed at 950 MHz, and rows from speed-1 on give as overflow the gcell edges over capacity after the repair at global route; release-1.3 also meets 850 MHz with +173.6 ps. Rows from compact-1 to release-1.4 are the compact outline at 850 MHz, and rows from sram-1 on the hand-back SRAM outline at 850 MHz, with 8,699 um2 of macros. Sram-1's setup and hold come from ``--only placement,slack,clocks,routing`` of the sign-off on its layout.

============= ======== ========= ============== ========= ======= ======== ========== ========= ====================
Run           Commit   NUM_VARS  Stage reached  WNS (ps)  TNS     Hold     Overflow   DRC       Cells, area (um2)
============= ======== ========= ============== ========= ======= ======== ========== ========= ====================
place-1       2117854  1,024     placement      +28.6     0       not run  not run    not run   127,178 synth, 13,880
place-2       a8345ff  640       placement      +43.0     0       not run  not run    not run   111,949 placed, 13,629
route-1       282433f  640       sign-off       +53.1     0       -70.6    0          95        114,617 placed, 13,917
route-2       bb0255d  640       sign-off       +74.9     0       +12.3    0          0         114,614 placed, 14,065
route-3       46b924f  640       sign-off       +50.2     0       +12.8    0          0         113,433 placed, 13,883
release-1.0   7ab0333  640       sign-off       +51.3     0       +12.4    15 gcells  0         146,246 placed, 18,305
power-1       1d054a0  640       sign-off       +31.9     0       +12.7    12 gcells  0         153,067 placed, 19,108
power-2       4be6e86  640       route (est.)   +33.7     0       +10.2    not read   router 0  146,633 placed
first 1.1     fdbb3b6  640       sign-off       +41.7     0       +13.1    62 gcells  0         131,863 placed, 17,510
scan fix      5c2f137  640       sign-off, part +54.4     0       +13.9    145 gcells not run   132,127 placed
second 1.1    7d8a7e6  640       sign-off       +54.4     0       +13.9    145 gcells 0         132,127 placed, 17,450
release-1.1   d06c514  640       sign-off       +36.4     0       +13.8    62 gcells  0         130,349 placed, 17,338
release-1.2   84ded7e  640       sign-off, ECO  +42.4     0       +13.8    6 edges    0         131,624 placed, 17,474
speed-1       97a7f64  640       sign-off, part +33.8     0       +11.9    24 edges   not run   130,608 placed, 17,362
speed-2       8f0ae54  640       route (est.)   +36.8     0       +10.6    1 edge     router 0  131,040 placed
release-1.3   67df589  640       sign-off       +49.7     0       +10.1    1 edge     0         131,040 placed, 17,496
compact-1     92cd255* 640       groute (est.)  +36.2     0       +11.2    12 edges   not run   130,525 placed
compact-2     92cd255* 640       route (est.)   +24.0     0       +14.0    23 edges   router 0  not read
compact-3     92cd255* 640       route (est.)   +49.7     0       +10.1    10 edges   router 0  not read
compact-4     92cd255  640       sign-off, part +64.7     0       +13.0    1 edge     router 0  133,321 placed, 17,586
compact-5     92cd255* 640       groute (est.)  +13.3     0       +10.0    19 edges   not run   not read
compact-6     387b4a2* 640       groute (est.)  +21.4     0       +10.1    6 edges    not run   not read
release-1.4   387b4a2  640       sign-off       +64.7     0       +13.0    1 edge     0         133,321 placed, 17,586
sram-1        8d7a2cc* 640       sign-off, part +45.3     0       +10.7    13 edges   router 0  125,476 placed, 15,651
sram-2        8d7a2cc  640       groute (est.)  +30.5     0       +11.1    10 edges   not run   not read
sram-3        058025d* 640       groute (est.)  +17.8     0       +10.5    16 edges   not run   not read
sram-4        058025d* 640       groute (est.)  +8.9      0       +10.5    7 edges    not run   not read
sram-5        058025d  640       route (est.)   +32.2     0       +10.6    1 edge     router 0  not read
release-1.5   058025d  640       sign-off       +52.1     0       +10.5    1 edge     0         124,534 placed, 15,561
release-1.5   dbf4561  640       sign-off       +52.1     0       +10.5    1 edge     0         124,534 placed, 15,561
sram-6        1d53732  640       route (est.)   +46.3     0       +13.9    9 edges    router 0  not read
release-1.5.1 5f0f0ea  640       sign-off       +55.7     0       +13.8    9 edges    0         126,625 placed, 15,693
============= ======== ========= ============== ========= ======= ======== ========== ========= ====================

Records
-------

- ``area.rst``: the first synthesis at 1,024 variables, the choice of 640, and the cuts that took the block from 126,000 to 103,000 synthesized cells.
- ``place-2.rst``: the first placement of the merged RTL on the planned floorplan, with its worst paths.
- ``speed-1.rst``: release 1.2's design built anew at 950 MHz, its path profile and clock arrivals by unit.
- ``speed-2.rst``: the spare cells in the flow, the carried reserved slot, and the global-route tries that set M6's reserve.
- ``release-1.3.rst``: the release run of release 1.3, both grades from one layout.
- ``release-1.4.rst``: the release run of release 1.4, the compact outline at 850 MHz, open on the throughput goal alone, against release 1.3 at 850 MHz.
- ``release-1.5.rst``: the release run of release 1.5, the hand-back queues in SRAM on the smaller outline at 850 MHz, open on the throughput goal alone, against release 1.4, and a second whole run of commit dbf4561 with the extra bench (two rows of the table).
- ``release-1.5.1.rst``: the release run of release 1.5.1, the trail that finishes an ASSIGN's second literal behind a FLUSH and the abstract with the block's M8 shapes and an open keep-out, open on the throughput goal alone, against release 1.5.
- ``sram-6.rst``: the layout of the mended trail, with 9 gcell edges over after the repair where sram-5 had 1.
- ``sram-1.rst`` to ``sram-5.rst``: the queue SRAMs' places and their M6 straps, the setup pass on the global routes, and the keep-out's corner, with the edges over before and after repair of each. Sram-1 ran on the working tree before commit 8d7a2cc, which changed its queue SRAMs' places to sram-2's. Sram-3 and sram-4 ran on the working tree before commit 058025d, which holds their changes and those of the later runs, as their records say.
- ``compact-1.rst`` to ``compact-4.rst`` and ``compact-6.rst``: release 1.3's flow on the compact outline, the routability-driven placement and the balance on the global routes, the clock layers that put every gated branch within 20 ps after routing, the even placement density (with the spread strap pair of compact-5), and the lower density below the macro band. A commit marked * is the first that holds the run's settings but for the change that its record names, which was tried on the working tree.
- ``route-1.rst``: the first routed layout and the first whole sign-off run, what failed and the fixes.
- ``route-2.rst``: the layout on the frozen outline and the second whole sign-off run.
- ``route-3.rst``: the SRAM clock buffers and the third whole sign-off run, which ends open on the throughput goal alone.
- ``throughput-1.rst``: the first build on the sustained workload, 308 visits per 1,000 cycles against the cycle model's 577 and the goal of 1,500.
- ``throughput-2.rst``: the RTL brought toward its own schedule, 308 to 471 visits per 1,000 cycles.
- ``throughput-3.rst``: the insert answered when it wins the target port, the third attempt, 471 to 475.
- ``release-1.0.rst``: one ``make signoff`` from a clean checkout of the RTL of the third throughput attempt, which ends open on the throughput goal alone.
- ``power-1.rst``: clock gates on the wide registers and the SRAM clocks, 92.2 to 54.0 mW, and what that layout showed (hold buffers on scan paths, hold branches behind gates).
- ``power-2.rst``: the scan chains stitched by clock gate, which took the hold buffers from 7,146 back to 896.
- ``power-3.rst``: the write conditions that equal their gate's enable dropped, which restored branch coverage and cut synthesis to 118,132 cells.
- ``release-1.1.rst``: the release run, one ``make signoff`` from a clean checkout of commit d06c514 with every signal pin at its place of release 1.0, open on the throughput goal alone with every project check passing; the second run, of commit 7d8a7e6, which passed the same but had moved 360 of the 425 pins; and the first run, of commit fdbb3b6, whose scan shift failed on 13 flops that the flow took for a synchronizer, with the fix and the checks run alone on its layout (rows first 1.1, scan fix and second 1.1).
- ``release-1.2.rst``: the release run of release 1.2, one ``make signoff`` from a clean checkout of commit 84ded7e: release 1.1's layout rebuilt byte for byte from the frozen files, the ECO of the hand-back fix with its spare cells, and the whole sign-off of the ECO's configuration, open on the throughput goal alone, with the direct proof of the ECO's routed netlist undecided and the two-step proof passing.
- ``equivalence-640.rst``: why the proof of the placed netlist at 640 variables was undecided, the fix in the watch bank's record of head reads, and the proof times before and after.
