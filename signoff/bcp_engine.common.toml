[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# power on the workload at the grade's clock, extracted, after clock gating (plan, section Power)
[[goal]]
figure = "power_mw"
max = 80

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

# apb handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.apb_request"]
to = ["u_regs.u_request_sync.stage1"]
reason = "the request is a level from a pclk flop and passes the two-flop bcp_sync u_regs.u_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.apb_acknowledge"]
to = ["u_apb.u_acknowledge_sync.stage1"]
reason = "the acknowledge is a level from a clk flop and passes the two-flop bcp_sync u_apb.u_acknowledge_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.apb_addr", "u_apb.apb_write", "u_apb.apb_wdata"]
to = ["u_regs.access_addr", "u_regs.access_write", "u_regs.access_wdata"]
reason = "the pclk side loads the request fields before it raises the request and holds them until it sees the acknowledge, and the clk side captures them on serve, which follows from u_regs.u_request_sync"

[[crossing]]
scheme = "qualified"
from = ["u_regs.apb_rdata"]
to = ["u_apb.read_data"]
reason = "the clk side writes the read data on the edge that raises the acknowledge and holds it until the acknowledge falls, and the pclk side captures it in SEND only once the acknowledge has passed both stages of u_apb.u_acknowledge_sync"

# resets, in functional mode only
# shift mode times rst_n and presetn on the test clock, which also clocks the apb side, so no reset crosses there
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync_core.*", "u_reset_sync_ports.*"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and reaches only the clears of the bcp_reset_sync chains of clk, whose test bypass is held off"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_reset_sync_apb.*"]
modes = ["func"]
reason = "presetn is asserted asynchronously and reaches only the clears of the bcp_reset_sync chain of pclk, whose test bypass is held off"

[[crossing]]
scheme = "reset"
from = ["u_reset_sync_core.stage2"]
to = ["u_apb.u_core_ready_sync.*"]
modes = ["func"]
reason = "the synchronized core reset clears the pclk chain u_apb.u_core_ready_sync at once, so that an access in flight sees it, and is released through that chain"

# test inputs
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is held from reset to the end of a test, because it switches the apb clock in bcp_clock_mux and the reset bypasses"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan_en is 0 throughout functional use, and shift mode times it on the test clock"
