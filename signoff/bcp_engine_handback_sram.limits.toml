# bcp_engine, hand-back queues in sram: the specification's sign-off limits on a smaller compact outline
kind = "block"
kit = "asap7"

# twice the first estimate of about 50,000 placed cells. the plan is corrected to the measured size at
# 640 variables, about 104,000 synthesized, which the size check's ratio of 1.5 still admits
cells = 100000

[limits]
ir_drop_pct = 3

# signals on M1 to M7, M8 and M9 carry power only
[routing]
top_layer = "M7"

# static IR drop is judged with these SRAM powers
[power.macro_mw]
fakeram_256x128 = 6.0
fakeram_256x64 = 4.0
# the kit's view charges a 32x46 the same energy a clock edge as a 256x64
fakeram_32x46 = 4.0

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1765
uncertainty_ns = [0.008, 0.035]

# apb clock, asynchronous to clk
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# scan shift at 100 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# decision and implication ports, west edge
[[timing.port]]
name = ["dec_*", "imp_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# load port from the dma, south edge
[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.650]

# apb, south edge
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# sustained workload: at least 1.5 watch visits a cycle
[[goal]]
figure = "bench_watch_visits_per_kcycle"
min = 1500

# 70% utilization at 1.4:1 from release 1.4's measured areas, with at least 1,500 um2 of standard cells
# recovered and four 32x46 srams added
[[goal]]
figure = "die_area_um2"
max = 37900
