include = ["signoff/mxe_part.limits.toml", "signoff/mxe_part_power.toml", "signoff/mxe_part_common.toml"]
design = "designs/mxe_part_eco.json"

# The changed RTL, resynthesized, and the base layout with the metal-only
# edit on its spare cells
[files]
synth = "build/mxe_part_eco/synth/mxe_part.v"
def = "build/mxe_part_eco/final/mxe_part.def"
gds = "build/mxe_part_eco/final/mxe_part.gds"

[frozen]
start = "build/mxe_part_eco/base/mxe_part.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]

# The benches must fail on the base's LAST rule, which the ECO sources get
# without the node's patch.
[[fault]]
patch = "tests/faults/last_base_rule.patch"
build = "make eco-source"
fails = "bench"
