include = "signoff/bcp_engine.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/bcp_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bcp_engine.shift.sdc"]
