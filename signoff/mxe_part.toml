include = ["signoff/mxe_part.limits.toml", "signoff/mxe_part_power.toml", "signoff/mxe_part_common.toml"]
design = "designs/mxe_part.json"

[files]
synth = "build/mxe_part/synth/mxe_part.v"
def = "build/mxe_part/final/mxe_part.def"
gds = "build/mxe_part/final/mxe_part.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mxe_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxe_part_shift.sdc"]
