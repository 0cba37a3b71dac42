include = ["signoff/bcp_engine.limits.toml", "signoff/bcp_engine.common.toml"]
design = "design.json"

# the layout's folder; -D flow=FOLDER judges another run of the flow. the layout is built for the 950 MHz grade
# (signoff/bcp_engine_950.toml), and this configuration judges the same layout as the product at 850 MHz
[vars]
flow = "build/flow"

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
