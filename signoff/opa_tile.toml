# Duckweed-OPA tile: implementation side of the sign-off configuration
include = "signoff/opa_tile.limits.toml"
design = "designs/opa_tile.json"
patience = 2

[files]
synth = "build/opa_tile/1_synth.v"
def = "build/opa_tile/4_place.def"

[[mode]]
name = "func"
sdc = ["constraints/opa_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opa_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"
