include = ["signoff/bcp_engine.limits.toml", "signoff/bcp_engine.common.toml"]
design = "design.json"

# the layout's folder; -D flow=FOLDER judges another run of the flow
[vars]
flow = "build/flow"

[files]
synth = "$flow/1_synth.v"
def = "$flow/9_final.def"
gds = "$flow/9_final.gds"
