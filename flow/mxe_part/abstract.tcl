source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/views.tcl

# TIMING VIEW
# From the routed partition and its extracted wires, one corner a session,
# and from constraints without a port driving cell, so that the clock
# port's arcs hold no driver delay.
set ::clock_tree_built 1
read_db $::env(PREVIOUS_DB)
read_kit_libs $corner
source $::env(KIT_DIR)/setRC.tcl
read_spef $::env(SPEF)
read_sdc $::env(SDC)

set view [string tolower $corner]
write_timing_model -library_name ${design}_$view -cell_name $design $stage_dir/${design}_$view.lib
label_liberty $stage_dir/${design}_$view.lib $corner

# CLOCK FIGURES
set out [open $stage_dir/clocks_$view.rpt w]
foreach clock {clk ring_clk} {
  puts $out "$clock mean register arrival (ps): [format %.1f [mean_clock_arrival $clock]]"
}
puts $out "clock pin slew (ps): [format %.1f [clock_pin_slew]]"
close $out
report_clock_latency -digits 1 >> $stage_dir/clocks_$view.rpt

# LAYOUT VIEW
if {$view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
}
