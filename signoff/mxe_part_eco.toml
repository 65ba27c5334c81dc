include = ["signoff/mxe_part.limits.toml", "signoff/mxe_part_power.toml", "signoff/mxe_part_common.toml"]
design = "designs/mxe_part_eco.json"

# The changed RTL, resynthesized, and the base layout with the metal-only
# edit on its spare cells
[files]
synth = "build/mxe_part_eco/synth/mxe_part.v"
def = "build/mxe_part_eco/final/mxe_part.def"
gds = "build/mxe_part_eco/final/mxe_part.gds"

# Against a copy of the base's final layout, every metal and via layer free
[frozen]
start = "build/mxe_part_eco/base/mxe_part.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = []

# The benches must fail on the base's LAST rule, which the ECO sources get
# without the node's patch.
[[fault]]
patch = "tests/faults/last_base_rule.patch"
build = "make eco-source"
fails = "bench"
