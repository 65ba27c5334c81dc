source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/clock.tcl

set ::clock_tree_built 1
open_stage_corners
set block [ord::get_db_block]
set rules $::env(KIT_DIR)/rcx_patterns.rules
set placed [llength [$block getInsts]]

# INCREMENTAL ROUTE
# Only the nets whose pins the edit moved lose their wires. Cells, fill and
# every other wire stay as the base drew them.
set_routing_layers -signal M2-M6 -clock M2-M6
global_route -start_incremental
set in [open $::env(TOUCHED)]
set count 0
while {[gets $in name] >= 0} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr count
}
close $in
global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
puts "eco route: $count nets rerouted"
detailed_route -output_drc $stage_dir/drc_route.rpt -verbose 1 -droute_time_limit 1800

if {[llength [$block getInsts]] != $placed} {
  error "eco route: the routing changed the cell count"
}

# CHECKS
check_placement -verbose
set faults [check_wiring]
if {$faults > 0} {
  error "eco route: $faults wiring faults"
}
set violations [router_violations $stage_dir/drc.rpt]
puts "eco route: $violations router violations"
if {$violations > 0} {
  error "eco route: $violations router violations"
}
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "eco route: $antennas antenna violations"
if {$antennas > 0} {
  error "eco route: $antennas antenna violations"
}
save_stage

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rules
write_spef $stage_dir/$design.spef
read_spef -corner slow $stage_dir/$design.spef
read_spef -corner fast $stage_dir/$design.spef
read_sdc $::env(SDC)
write_sdc $stage_dir/$design.sdc
report_stage final
check_macro_arrivals
report_clock_figures $stage_dir/clocks.rpt
set slew [clock_pin_slew]
if {$slew > 60.0} {
  error "eco route: clock pin slew of [format %.1f $slew] ps is over 60 ps"
}
report_cell_kinds $stage_dir/cells.rpt
report_wire_length -summary > $stage_dir/wire_length.rpt
