include = ["signoff/mxe_top.limits.toml", "signoff/mxe_top_power.toml", "signoff/mxe_top_common.toml"]
design = "designs/mxe_top_eco.json"

# The base top's layout, unchanged, on the ECO partition. CI, which does not
# route the partition, points part_views at a folder without its views.
[vars]
part_views = "build/mxe_part_eco/abstract"

[files]
synth = "build/mxe_top/synth/mxe_top.v"
def = "build/mxe_top_eco/final/mxe_top.def"
gds = "build/mxe_top_eco/final/mxe_top.gds"

# The top's database and DEF are the base's, byte for byte, which make checks
# by the base's recorded hashes (eco-top-check). The sign-off command refuses
# a frozen start whose content is the final layout itself, so there is no
# [frozen] table here.

# PARTITION
[[macro]]
name = "mxe_part"
lef = "$part_views/mxe_part.lef"
gds = "build/mxe_part_eco/final/mxe_part.gds"
lib = { slow = "$part_views/mxe_part_ss.lib", typical = "$part_views/mxe_part_tt.lib", fast = "$part_views/mxe_part_ff.lib" }
report = "build/signoff/mxe_part_eco/report.json"

# The benches must fail on the base's LAST rule, which the ECO sources get
# without the node's patch.
[[fault]]
patch = "tests/faults/last_base_rule.patch"
build = "make eco-source"
fails = "bench"
