include = ["signoff/bcp_engine_950.limits.toml", "signoff/bcp_engine.common.toml"]
name = "bcp_engine_950"

# the design description with the core clock at 950 MHz, which the bench and the power workload run at; make
# grade-design writes it from design.json, which it equals in every other field
design = "build/grades/design_950.json"

# the layout's folder; -D flow=FOLDER judges another run of the flow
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
vars = { BCP_CLK_PERIOD_PS = "1052.6" }

[[mode]]
name = "shift"
sdc = ["constraints/bcp_engine.shift.sdc"]
