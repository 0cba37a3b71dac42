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

[frozen]
start = "$base/9_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.2 changes release 1.1's routed layout by an ECO, which must leave the block's boundary and the placed cells as they are"
