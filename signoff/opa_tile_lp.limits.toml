# Duckweed-OPA tile, low-power revision of the 1105.92 MHz grade: the specification's limits for one opa_tile_lp partition.
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
workload = "test=workload_k256"
mode = "func"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.904
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Same outline as the 1105.92 MHz tile: 62.208 x 64.800 um.
[[goal]]
figure = "die_area_um2"
max = 4031.1
