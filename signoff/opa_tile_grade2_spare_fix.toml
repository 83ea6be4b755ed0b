# Frozen check of the trial metal-only fix on the grade-2 tile's base
# (make grade2-spare-fix): nothing but wires below M5 may change.
include = "signoff/opa_tile_grade2.limits.toml"
design = "build/opa_tile_grade2/design.json"

[files]
synth = "build/opa_tile_grade2/1_synth.v"
def = "build/spare_fix/spare_fix.def"

[frozen]
start = "build/opa_tile_grade2/6_eco.def"
keep = ["base_layers", "pins", "outline"]
layers = ["M5", "M6", "V4", "V5"]
