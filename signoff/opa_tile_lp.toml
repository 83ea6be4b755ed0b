# Duckweed-OPA tile, low-power revision of the 1105.92 MHz grade:
# implementation side of the sign-off configuration. The limits name the
# power workload and mode, so this file has no [power] table.
include = "signoff/opa_tile_lp.limits.toml"
design = "build/opa_tile_lp/design.json"
patience = 2

[files]
synth = "build/opa_tile_lp/1_synth.v"
def = "build/opa_tile_lp/6_eco.def"
gds = "build/opa_tile_lp/7_final.gds"

# The tile is tested where it stands, so the top's SRAMs are in its bench.
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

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

# Port budgets of the 1105.92 MHz tile (signoff/opa_tile.toml gives their
# reasons).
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
