include = ["signoff/mxe_top.limits.toml", "signoff/mxe_top_power.toml"]
design = "designs/mxe_top.json"

# The partition's views come from its routed database; CI, which does not
# route it, points part_views at a folder without them.
[vars]
part_views = "build/mxe_part/abstract"

[files]
synth = "build/mxe_top/synth/mxe_top.v"
def = "build/mxe_top/final/mxe_top.def"
gds = "build/mxe_top/final/mxe_top.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/mxe_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxe_top_shift.sdc"]

# PORT BUDGETS
# The streams keep their functional budgets while the chains shift.
[[timing.port]]
name = ["op_*"]
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["res_*"]
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# MACROS
[[macro]]
name = "mxe_part"
lef = "$part_views/mxe_part.lef"
gds = "build/mxe_part/final/mxe_part.gds"
lib = { slow = "$part_views/mxe_part_ss.lib", typical = "$part_views/mxe_part_tt.lib", fast = "$part_views/mxe_part_ff.lib" }

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func", "shift"]
reason = "both reset pins are asynchronous and each enters a two-flop synchronizer (u_core_reset.u_sync, u_ring_reset.u_sync) whose second stage feeds only registers of the pin's own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg.src_req*", "u_cfg.dst_ack*"]
reason = "request and acknowledge of the four-phase configuration handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.src_held*"]
reason = "the held configuration word is stable while the request is high and is taken on the synchronized request's rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_status.src_req*", "u_status.dst_ack*"]
reason = "request and acknowledge of the four-phase status handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_status.src_held*"]
reason = "the held status word is stable while the request is high and is taken on the synchronized request's rising edge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports and joins the partition chains, and the top's own chains are stitched in layout"

[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "in the functional mode scan_en is held at 0, so the scan inputs reach only the scan inputs of flops, which do not take them; they move only in a scan sequence in the shift mode, where they are timed against the clocks"
