# Duckweed-OPA tile, 1228.8 MHz grade: implementation side of the sign-off configuration
include = "signoff/opa_tile_grade2.limits.toml"
design = "build/opa_tile_grade2/design.json"
patience = 2

[files]
synth = "build/opa_tile_grade2/1_synth.v"
def = "build/opa_tile_grade2/6_eco.def"
gds = "build/opa_tile_grade2/7_final.gds"

# The tile is tested where it stands, so the top's SRAMs are in its bench.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Power on the same workload run as the 1105.92 MHz tile (K = 256)
[power]
workload = "test=workload_k256"

# Shift mode runs at the same 10 ns in both grades, so it keeps the
# 1105.92 MHz tile's constraints.
[[mode]]
name = "func"
sdc = ["constraints/opa_tile_grade2.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/opa_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis"

# Port budgets of the tile, which its limits leave to the implementation
# (the specification's "1228.8 MHz grade"). Inputs get 50% of the period
# as outside delay and outputs 65%, since an input carries the hold cells
# for the 50 ps neighbour lead. Scan leaves through a lockup latch that
# opens at the falling edge, so scan_out gets 30% and scan_in 75%, and
# scan_in cannot change before half the period less the lead.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.357, 0.610]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [4.95, 5.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.244]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.05, 0.407]
output_ns = [0.0, 0.529]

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
