# Duckweed-OPA top level, 1228.8 MHz grade, release 1.3.1: the grade's top
# with the command-space interrupt, made in the metal masks alone on the
# spare cells of release 1.3
include = [
    "signoff/duckweed_opa_grade2_eco2.limits.toml",
    "signoff/duckweed_opa.sources.toml",
]
name = "duckweed_opa_grade2_eco2"
design = "build/duckweed_opa_grade2_eco2/design.json"
patience = 4
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/duckweed_opa_grade2_eco2/1_synth.v"
def = "build/duckweed_opa_grade2_eco2/6_eco.def"
gds = "build/duckweed_opa_grade2_eco2/7_final.gds"

# Only wires and vias on M1 to M4 may change: every cell of the base keeps
# its master and place, fill and decap included, and so do the pins.
[frozen]
start = "build/duckweed_opa_grade2_eco2/0_start.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 90

[power]
workload = "test=workload_k8"

[[mode]]
name = "func"
sdc = ["constraints/duckweed_opa_grade2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/duckweed_opa.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# The grade's tile keeps the module name opa_tile, so its own run's report
# is named here.
[[macro]]
name = "opa_tile"
lef = "build/opa_tile_grade2/views/opa_tile.lef"
gds = "build/opa_tile_grade2/7_final.gds"
lib = { slow = "build/opa_tile_grade2/views/opa_tile_slow.lib", fast = "build/opa_tile_grade2/views/opa_tile_fast.lib", typical = "build/opa_tile_grade2/views/opa_tile_typical.lib" }
report = "build/signoff/opa_tile_grade2/report.json"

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
