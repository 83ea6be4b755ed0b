# Duckweed-OPA top level after its first functional ECO (release 1.1): the
# released top's routed layout with the result interrupt added
include = [
    "signoff/duckweed_opa_eco1.limits.toml",
    "signoff/duckweed_opa.sources.toml",
    "signoff/duckweed_opa.common.toml",
]
name = "duckweed_opa_eco1"
design = "build/duckweed_opa_eco1/design.json"

[files]
synth = "build/duckweed_opa_eco1/1_synth.v"
def = "build/duckweed_opa_eco1/6_eco.def"
gds = "build/duckweed_opa_eco1/7_final.gds"

# Every cell of the released layout keeps its place. Fill and decap cells
# give way to the new cells, which this check does not count as a change.
[frozen]
start = "build/duckweed_opa_eco1/0_start.def"
keep = ["placement", "pins", "pin_order", "outline"]

# The change adds 29 cells (28 of logic and one delay cell for shift-mode
# hold) and routes again the 69 nets whose pins it changed, so these bars
# leave a little room and no more.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 34

[[goal]]
figure = "nets_rerouted"
max = 80
