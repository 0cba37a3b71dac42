Integration notes
=================

The block is one flat level. It is delivered as a routed database and GDS with the views below, all written by ``make views`` from the final layout.

=============================== =================================================================
View                            File in ``build/flow``
=============================== =================================================================
GDS, kit cells merged           ``9_final.gds``
DEF of the final layout         ``9_final.def``
netlist                         ``views/bcp_engine.v``
LEF abstract                    ``views/bcp_engine.lef``
timing models                   ``views/bcp_engine_slow.lib``, ``views/bcp_engine_fast.lib``
parasitics                      ``views/bcp_engine.spef``
constraints                     ``views/bcp_engine.sdc`` (functional mode, as read after the tree)
=============================== =================================================================

Each timing model is written in a session that holds its own corner alone, because with both corners loaded the fast model takes the slow clock-to-output. They are written from the functional constraints without their driving cells, so that the chip top's own drivers count once. The SRAM views are typical only, so every arc through an SRAM is an estimate.

Outline and pins
----------------

The die is 253.584 x 181.44 um. The north-east 30 x 30 um is kept free of cells and of M1 to M7 shapes for the chip's process and thermal monitor, and M8 and M9 pass over it. Signal pins are on M4 (west edge) and M5 (south edge). The decision and implication ports are on the west edge. The load port, APB, the test ports and ``rst_n`` are on the south edge, and ``clk`` enters in its middle. The supply pins ``VDD`` and ``VSS`` are the block's M9 straps, 1.6 um wide at a pitch of 21.6 um. Signals use M1 to M7 only.

Timing at the boundary
----------------------

Port budgets count from the mean clock arrival at the block's registers (Interface document, section Ports). The decision and implication ports have 470 ps outside the block, the load port 650 ps and APB 4.5 ns. Every port has a buffer at the pin. The block's own static IR drop was measured with its M9 pins as ideal sources, so the chip's grid must keep its own share of the 3% budget on top of it.

Resets and test
---------------

``rst_n`` and ``presetn`` must each be held for at least 40 ns (Interface document, section Resets). ``test_mode`` selects the APB side's clock through a plain multiplexer, so it may change only while both resets are asserted or while both clocks are stopped. In shift mode (``test_mode`` = 1) the APB side runs on ``clk``, and ``scan_en`` shifts 16 chains of 1,071 or 1,072 flops from ``scan_in[i]`` to ``scan_out[i]``. The scan flops have only an inverted output, so 15 chains invert the pattern and one does not. The chain order is fixed by the layout and is read from the netlist by ``scripts/scan_chains.py``.
