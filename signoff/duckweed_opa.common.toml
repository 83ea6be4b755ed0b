# Duckweed-OPA top level: modes, macros and exceptions, the same before and after its ECOs
patience = 4
related_clocks = [["clk", "aclk"]]

# Power on the workload run of the two whose top power is higher (K = 8,
# with a drain after every eighth update).
[power]
workload = "test=workload_k8"

[[mode]]
name = "func"
sdc = ["constraints/duckweed_opa.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/duckweed_opa.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "opa_tile"
lef = "build/opa_tile/views/opa_tile.lef"
gds = "build/opa_tile/7_final.gds"
lib = { slow = "build/opa_tile/views/opa_tile_slow.lib", fast = "build/opa_tile/views/opa_tile_fast.lib", typical = "build/opa_tile/views/opa_tile_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "both resets are asynchronous at the ports and pass through a two-flop synchronizer of their own domain"


[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, and both have bit 0 low"

[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "registers are word-addressed, so address bits 1:0 are ignored, and no register has a writable field in byte 3"
