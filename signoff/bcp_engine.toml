include = "signoff/bcp_engine.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
def = "build/flow/5_place.def"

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

[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0 }
stage = "layout"
reason = "the scan chains are stitched by the layout flow after global placement"

# scan ports, on the test clock
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# functional ports in shift mode, strobed on the test clock
[[timing.port]]
name = ["dec_*", "imp_*", "ld_*", "psel", "penable", "pwrite", "paddr", "pwdata", "prdata", "pready", "pslverr", "rst_n", "presetn"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "registers are word aligned and only CTRL bits 1:0 can be written"

[[allow]]
what = "unread_input"
names = ["dec_data[22]", "dec_data[23]", "dec_data[24]", "dec_data[25]"]
reason = "no command has a field in bits 25:22, so the command queue leaves them out"

[[allow]]
what = "constant_output"
names = ["imp_data[21]", "imp_data[22]", "imp_data[23]", "imp_data[24]", "imp_data[25]", "imp_data[26]", "imp_data[27]", "imp_data[53]", "imp_data[54]", "imp_data[55]", "imp_data[56]", "imp_data[57]", "imp_data[58]", "imp_data[59]", "imp_data[85]", "imp_data[86]", "imp_data[87]", "imp_data[88]", "imp_data[89]", "imp_data[90]", "imp_data[91]", "imp_data[117]", "imp_data[118]", "imp_data[119]", "imp_data[120]", "imp_data[121]", "imp_data[122]", "imp_data[123]"]
reason = "bits 27:21 of every lane are 0 for every lane kind, so the implication queue stores lanes without them"

