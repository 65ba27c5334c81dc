source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/spares.tcl

open_stage

# FIRST PLACEMENT
# Only to find where the flops lie, for the chain order and the spare
# clusters at the ring node.
global_placement -density 0.6 -skip_io

# SPARE CELLS
# Fixed before the real placement, which then works around them
source $::env(FLOW_DIR)/mxe_part/spares.tcl

# SCAN STITCHING
source $::env(FLOW_DIR)/mxe_part/scan.tcl

# TIMING-DRIVEN PLACEMENT
# Every port gets its own buffer, so that the top sees one driver and one
# load a port, whatever lies behind it.
buffer_ports
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.16 -min_distance 2 -min_distance_in_tracks
global_placement -density 0.6 -timing_driven -routability_driven

# REPAIR AND LEGALIZATION
# scan_en and the other wide nets get their buffer trees here.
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
set_routing_layers -signal M2-M6 -clock M2-M6
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
repair_timing -setup
detailed_placement
global_route -allow_congestion -congestion_report_file $stage_dir/congestion.rpt
check_spares $stage_dir/spares.csv
report_stage place_groute global_routing

save_stage
