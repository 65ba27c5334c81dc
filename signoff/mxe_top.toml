include = ["signoff/mxe_top.limits.toml", "signoff/mxe_top_power.toml", "signoff/mxe_top_common.toml"]
design = "designs/mxe_top.json"

# The partition's views come from its routed database; CI, which does not
# route it, points part_views at a folder without them.
[vars]
part_views = "build/mxe_part/abstract"

[files]
synth = "build/mxe_top/synth/mxe_top.v"
def = "build/mxe_top/final/mxe_top.def"
gds = "build/mxe_top/final/mxe_top.gds"

# PARTITION
[[macro]]
name = "mxe_part"
lef = "$part_views/mxe_part.lef"
gds = "build/mxe_part/final/mxe_part.gds"
lib = { slow = "$part_views/mxe_part_ss.lib", typical = "$part_views/mxe_part_tt.lib", fast = "$part_views/mxe_part_ff.lib" }
report = "build/signoff/mxe_part/report.json"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mxe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxe_top_shift.sdc"]
