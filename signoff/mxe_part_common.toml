# PORT BUDGETS
# Operands and drain requests come from the top's column and drain registers,
# whose least delays after the mean clock arrival each grade's file gives.
[[timing.port]]
name = ["rst_n"]
input_ns = [0.0, 0.30]

[[timing.port]]
name = ["drn_valid", "drn_data", "sts_*"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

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
# rst_n and ring_rst_n come already synchronized from the top and are timed as data, so they need no entry.
[[crossing]]
scheme = "synchroniser"
from = ["u_inj.src_req*", "u_inj.dst_ack*"]
reason = "request and acknowledge of the four-phase injection handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_inj.src_held*"]
reason = "the held injection word is stable while the request is high and is taken on the synchronized request's rising edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_evt.src_req*", "u_evt.dst_ack*"]
reason = "request and acknowledge of the four-phase error event handshake, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_evt.src_held*"]
reason = "the held event word is stable while the request is high and is taken on the synchronized request's rising edge"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports with outputs tied low, and the chains are stitched in layout"
