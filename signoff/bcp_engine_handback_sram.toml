include = ["signoff/bcp_engine_handback_sram.limits.toml", "signoff/bcp_engine.common.toml"]
name = "bcp_engine_handback_sram"
design = "design.json"

# the layout with the walkers' hand-back queues in sram, built for 850 MHz in a folder of its own;
# -D flow=FOLDER judges another run
[vars]
flow = "build/sram/flow"

[files]
synth = "$flow/1_synth.v"
def = "$flow/9_final.def"
gds = "$flow/9_final.gds"

# one per walker, for its hand-back queue
[[macro]]
name = "fakeram_32x46"
model = ["tb/models/fakeram_32x46.sv"]

# the functional constraints take the core clock's period in ps from the grade
[[mode]]
name = "func"
sdc = ["constraints/bcp_engine.func.sdc"]
vars = { BCP_CLK_PERIOD_PS = "1176.5" }

[[mode]]
name = "shift"
sdc = ["constraints/bcp_engine.shift.sdc"]
