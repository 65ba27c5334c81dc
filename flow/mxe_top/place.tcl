source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/spares.tcl

open_stage
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The strips are mostly empty, so time is worth far more area here than the
# default price gives it.
set_opt_config -area_per_period 20 -effort high

# FIRST PLACEMENT
# Only to find where the flops lie, for the chain order and the spare
# clusters at the ring node.
global_placement -density 0.6 -skip_io

# SPARE CELLS
# Fixed before the real placement, which then works around them
source $::env(FLOW_DIR)/mxe_top/spares.tcl

# SCAN STITCHING
source $::env(FLOW_DIR)/mxe_top/scan.tcl

# PORT BUFFERS
# Every port that switches gets its own buffer, as the sign-off's electrical
# check asks, so no port meets the logic or a partition pin directly.
buffer_ports

# TIMING-DRIVEN PLACEMENT
global_placement -density 0.6 -timing_driven -routability_driven

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

check_spares $stage_dir/spares.csv
report_stage place placement

# GLOBAL ROUTE ESTIMATE
# Long nets run on the upper layers, which the placement estimate does not
# know. A global route gives their real layers, and a second repair works
# on those wires.
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
detailed_placement
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
check_spares $stage_dir/spares.csv
report_stage place_groute global_routing

save_stage
