source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/spares.tcl

set ::clock_tree_built 1
open_stage_corners
set_wire_rc -clock -layer M5
set rules $::env(KIT_DIR)/rcx_patterns.rules

# GLOBAL ROUTE
# Signals and clocks on M2 to M6. M1 holds the cells' pins and rails and is
# reached from M2 only, and nothing goes above the supply pins on M6. Any
# overflow stops the run here.
set_routing_layers -signal M2-M6 -clock M2-M6
global_route -verbose -congestion_report_file $stage_dir/congestion.rpt
estimate_parasitics -global_routing
read_sdc $::env(SDC)
report_stage global_route

# REPAIR ON GLOBAL ROUTES
# Hold as at the tree, with 8 ps in hand at FF (6 ps for port paths and
# the difference between the flow's extraction and sign-off's), so that
# detailed routing starts with timing met.
set hold_margin 8
global_route -start_incremental
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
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
# A route that has not closed within half an hour is stopped, and the stage
# then fails on the markers left.
detailed_route -output_drc $stage_dir/drc_route.rpt -verbose 1 -droute_time_limit 1800

# TIMING ON EXTRACTED WIRES
# One set of rules serves both corners. Each corner reads the SPEF on its
# own, since one read for both left fast-corner hold a few ps off. The
# constraints are read again on the extracted wires, which move the mean
# clock arrival that the port delays count from.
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

# Repair on the routed wires touches only the ends that miss, rather than
# padding every end near the margin as the repairs before routing do.
if {[sta::worst_slack_cmd max] < 0 || [sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
  repair_routed_timing -setup_margin 0 -hold_margin $hold_margin -hold_args -hold_missed_only \
    -extract_args [list -ext_model_file $rules]
  read_extracted
}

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

report_stage route
save_stage
