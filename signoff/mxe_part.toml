include = ["signoff/mxe_part.limits.toml", "signoff/mxe_part_power.toml", "signoff/mxe_part_common.toml"]
design = "designs/mxe_part.json"

[files]
synth = "build/mxe_part/synth/mxe_part.v"
def = "build/mxe_part/final/mxe_part.def"
gds = "build/mxe_part/final/mxe_part.gds"

# PORT BUDGETS
# The least delays of the operands and drain requests after the mean clock
# arrival, as the specification derives them for this grade. The shift mode,
# which both grades share, takes the lower of each pair.
[[timing.port]]
name = ["opr_*"]
input_ns = [0.017, 0.30]

[[timing.port]]
name = ["drn_req", "drn_buf", "drn_row", "drn_half"]
input_ns = [0.026, 0.30]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mxe_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxe_part_shift.sdc"]
