source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/clock.tcl

set ::clock_tree_built 1
open_stage_corners
set rules $::env(KIT_DIR)/rcx_patterns.rules

# FILL
# Plain fillers of every threshold that the libraries hold close every row,
# since each filler must match the implant of its neighbours. Decap cells
# are left out, since their M1 shapes would go in beside wires already
# drawn.
filler_placement [plain_fillers]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# CHECKS
check_placement -verbose
set faults [check_wiring]
if {$faults > 0} {
  error "final: $faults wiring faults"
}
set violations [router_violations $stage_dir/drc.rpt]
puts "final: $violations router violations"
if {$violations > 0} {
  error "final: $violations router violations"
}
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "final: $antennas antenna violations"
if {$antennas > 0} {
  error "final: $antennas antenna violations"
}

check_spares [file dirname $::env(PREVIOUS_DB)]/spares.csv

# The database goes out before extraction, which may drop the router's
# patches.
save_stage

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $rules
write_spef $stage_dir/$design.spef
read_spef -corner slow $stage_dir/$design.spef
read_spef -corner fast $stage_dir/$design.spef
read_sdc $::env(SDC)
write_sdc $stage_dir/$design.sdc
report_stage final
set sram_advance 20
check_macro_schedule clk $sram_advance
report_clock_figures $stage_dir/clocks.rpt

# The clock pin slew limit is set at the typical corner; it is held here at
# the slow one, where slews are largest.
set slew [clock_pin_slew]
if {$slew > 60.0} {
  error "final: clock pin slew of [format %.1f $slew] ps is over 60 ps"
}
report_cell_kinds $stage_dir/cells.rpt
report_wire_length -summary > $stage_dir/wire_length.rpt
