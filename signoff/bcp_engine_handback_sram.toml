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

# hand-backs piled up in every walker's queue, so that its sram, write buffer and forwarding are reached
[[extra_bench]]
top = "bcp_handback_depth_tb"
files = ["tb/bcp_tb_pkg.sv", "tb/bcp_db.sv", "tb/bcp_checker.sv", "tb/bcp_apb_master.sv", "tb/models/fakeram_256x64.sv",
         "tb/models/fakeram_256x128.sv", "tb/models/fakeram_32x46.sv",
         "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v",
         "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v",
         "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_INVBUF_RVT_TT_201020.v",
         "tb/bcp_handback_depth_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+seed=1"]
