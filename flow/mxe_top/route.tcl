source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/mxe_top/partition_clock.tcl

set ::clock_tree_built 1
open_stage_corners
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
set rules $::env(KIT_DIR)/rcx_patterns.rules

# GLOBAL ROUTE
# Signals and clocks on M2 to M7. Every third M7 track is blocked in the
# floorplan for the chip's own wiring, and M8 and M9 carry only supply.
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -verbose -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
read_sdc $::env(SDC)
report_stage global_route

# REPAIR ON GLOBAL ROUTES
# Setup only. Hold waits for the extracted wires after detailed routing: the
# global-route estimate put the gated clock branches of the top's registers
# about 100 ps late at FF (394 ps at a drain register whose extracted arrival
# is 288 ps), and hold repair on it added 3,426 delay cells that sign-off
# then read as 150 to 390 ps of spare hold.
set hold_margin 8
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
                 HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
global_route -start_incremental
repair_timing -setup
unset_dont_use $delay_cells
detailed_placement
global_route -end_incremental -congestion_report_file $stage_dir/congestion_repaired.rpt
check_placement -verbose
report_stage global_route_repaired global_routing

# ANTENNAS
# The technology LEF has no antenna rules, so the check is expected to find
# nothing; a violation it does find is cured with metal bridges.
set antennas [check_antennas -report_file $stage_dir/antenna_global_route.rpt]
puts "route: $antennas antenna violations after global route"
if {$antennas > 0} {
  repair_antennas -jumper_only
}

# DETAILED ROUTE
# A route that has not closed within 40 minutes is stopped, and the stage
# then fails on the markers left.
detailed_route -output_drc $stage_dir/drc_route.rpt -verbose 1 -droute_time_limit 2400

# TIMING ON EXTRACTED WIRES
proc read_extracted {} {
  global rules stage_dir design
  extract_parasitics -ext_model_file $rules
  write_spef $stage_dir/$design.spef
  read_spef -corner slow $stage_dir/$design.spef
  read_spef -corner fast $stage_dir/$design.spef
  read_sdc $::env(SDC)
}
read_extracted
report_stage route_first
report_partition_clock $stage_dir/partition_clock_first.rpt

# Repair on the routed wires touches only the ends that miss, rather than
# padding every end near the margin as the repairs before routing do. Paths
# between the top's own registers are repaired to 2 ps, and then port paths
# alone to 8 ps, as after the tree.
set own_hold_margin 2
if {[sta::worst_slack_cmd max] < 0 || [sta::time_sta_ui [sta::worst_slack_cmd min]] < $own_hold_margin} {
  repair_routed_timing -setup_margin 0 -hold_margin $own_hold_margin -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $rules]
  read_extracted
}
hold_on_port_paths_only
if {[sta::worst_slack_cmd max] < 0 || [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
  repair_routed_timing -setup_margin 0 -hold_margin $hold_margin -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $rules]
}
read_extracted

# CHECKS
set violations [router_violations $stage_dir/drc.rpt]
puts "route: $violations router violations"
if {$violations > 0} {
  error "route: $violations router violations left"
}
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "route: $antennas antenna violations after detailed route"
set faults [check_wiring]
if {$faults > 0} {
  error "route: $faults wiring faults"
}
check_placement -verbose
check_spares [file dirname $::env(PREVIOUS_DB)]/spares.csv

set_dont_use $delay_cells
report_stage route
report_partition_clock $stage_dir/partition_clock.rpt
save_stage
