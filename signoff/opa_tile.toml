# Duckweed-OPA tile: implementation side of the sign-off configuration
include = "signoff/opa_tile.limits.toml"
design = "designs/opa_tile.json"
patience = 2

[files]
synth = "build/opa_tile/1_synth.v"
def = "build/opa_tile/6_eco.def"
gds = "build/opa_tile/7_final.gds"

# The tile is tested where it stands, so the top's SRAMs are in its bench.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Power on the workload run of the two whose tile power is higher (K = 256,
# see the specification's "Power and IR drop"), which the top's IR drop
# then takes for every tile.
[power]
workload = "test=workload_k256"

[[mode]]
name = "func"
sdc = ["constraints/opa_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opa_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

# Port budgets of the tile, which its limits leave to the implementation.
# Neighbour inputs keep 60% of the period for the other tile and the
# channel, and may arrive 50 ps early (a leading neighbour clock with OCV).
# Scan leaves through a lockup latch that opens at the falling edge, so
# scan_out gets 35% and scan_in 70%, with 5% for channel and skew, and
# scan_in cannot change before half the period less the lead.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.402, 0.633]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [4.95, 5.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.316]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.05, 0.542]
output_ns = [0.0, 0.542]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each scan chain leaves the tile through a lockup latch, so the next tile's first flop has half a cycle of hold margin"

