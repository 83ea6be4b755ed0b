# Duckweed-OPA top level: implementation side of the sign-off configuration
include = [
    "signoff/duckweed_opa.limits.toml",
    "signoff/duckweed_opa.sources.toml",
    "signoff/duckweed_opa.common.toml",
]
design = "designs/duckweed_opa.json"

[files]
synth = "build/duckweed_opa/1_synth.v"
def = "build/duckweed_opa/6_eco.def"
gds = "build/duckweed_opa/7_final.gds"
