# Duckweed-OPA top level: implementation side of the sign-off configuration
include = "signoff/duckweed_opa.limits.toml"
design = "designs/duckweed_opa.json"
patience = 4
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/duckweed_opa/1_synth.v"
def = "build/duckweed_opa/6_route.def"
gds = "build/duckweed_opa/7_final.gds"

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
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "both resets are asynchronous at the ports and pass through a two-flop synchronizer of their own domain"

