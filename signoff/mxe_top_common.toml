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
