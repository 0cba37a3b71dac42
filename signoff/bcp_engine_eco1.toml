include = ["signoff/bcp_engine.limits.toml", "signoff/bcp_engine.common.toml"]
name = "bcp_engine_eco1"
design = "$eco/src/design.json"

# the base is release 1.1's layout rebuilt from the frozen files; the ECO's folder holds the patched copy,
# its synthesis and the changed layout
[vars]
base = "build/flow"
eco = "build/eco"

[files]
synth = "$eco/flow/1_synth.v"
def = "$eco/flow/9_final.def"
gds = "$eco/flow/9_final.gds"

# the boundary, every placed cell and the clock tree of release 1.1 stay; the ECO removes 20 gates of the changed
# cones and 12 hold and repair buffers that fed only those gates, and the 96 spare flops are the only new clock sinks
[frozen]
start = "$base/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["spare_*", "_123572_", "_127577_", "_157090_", "_157363_", "_166629_", "_180736_", "_180738_", "_180936_", "_181027_", "_182762_", "_182764_", "_186053_", "_186054_", "_186057_", "_186058_", "_186101_", "_186126_", "_188386_", "_191547_", "_206971_", "hold16752", "hold16755", "hold16756", "hold16757", "hold16779", "hold16782", "hold17586", "rebuffer12153", "rebuffer4268", "rebuffer4344", "rebuffer4345", "rebuffer4472"]
reason = "release 1.2 changes release 1.1's routed layout by an ECO, which must leave the block's boundary, the placed cells and the clock tree as they are; the excepted cells are the gates and buffers that the netlist change removes, by name at four threads, and the spare flops, whose clocks are tied"

# the ECO's own size, bounded from the patch's trial layout before the release run: 472 cells of the changed cones, 576 spares and some
# 260 repair buffers at most, 32 removed cells, and the nets that these and the repair touch
[[goal]]
figure = "cells_added"
max = 1400

[[goal]]
figure = "cells_removed"
max = 40

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2200
