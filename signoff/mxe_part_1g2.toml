include = ["signoff/mxe_part_1g2.limits.toml", "signoff/mxe_part_power.toml", "signoff/mxe_part_common.toml"]
design = "designs/mxe_part_1g2.json"

[files]
synth = "build/mxe_part_1g2/synth/mxe_part.v"
def = "build/mxe_part_1g2/final/mxe_part.def"
gds = "build/mxe_part_1g2/final/mxe_part.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mxe_part_1g2_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxe_part_shift.sdc"]
