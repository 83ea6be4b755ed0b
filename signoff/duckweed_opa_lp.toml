# Duckweed-OPA top level, low-power revision of the 1105.92 MHz grade:
# implementation side of the sign-off configuration, with the revision's
# tiles. The limits name the power workload, mode and the SRAMs' 3 mW.
include = [
    "signoff/duckweed_opa_lp.limits.toml",
    "signoff/duckweed_opa.sources.toml",
]
design = "build/duckweed_opa_lp/design.json"
patience = 4
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/duckweed_opa_lp/1_synth.v"
def = "build/duckweed_opa_lp/6_eco.def"
gds = "build/duckweed_opa_lp/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/duckweed_opa.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/duckweed_opa.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The revision's tile keeps the module name opa_tile, so its own run's
# report, whose power each tile counts with, is named here.
[[macro]]
name = "opa_tile"
lef = "build/opa_tile_lp/views/opa_tile.lef"
gds = "build/opa_tile_lp/7_final.gds"
lib = { slow = "build/opa_tile_lp/views/opa_tile_slow.lib", fast = "build/opa_tile_lp/views/opa_tile_fast.lib", typical = "build/opa_tile_lp/views/opa_tile_typical.lib" }
report = "build/signoff/opa_tile_lp/report.json"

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
