include = ["signoff/bcp_engine_compact.limits.toml", "signoff/bcp_engine.common.toml"]
name = "bcp_engine_compact"
design = "design.json"

# the compact outline's layout, built for 850 MHz in a folder of its own; -D flow=FOLDER judges another run
[vars]
flow = "build/compact/flow"

[files]
synth = "$flow/1_synth.v"
def = "$flow/9_final.def"
gds = "$flow/9_final.gds"

# the functional constraints take the core clock's period in ps from the grade
[[mode]]
name = "func"
sdc = ["constraints/bcp_engine.func.sdc"]
vars = { BCP_CLK_PERIOD_PS = "1176.5" }

[[mode]]
name = "shift"
sdc = ["constraints/bcp_engine.shift.sdc"]
