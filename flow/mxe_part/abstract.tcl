source $::env(FLOW_DIR)/common/stage.tcl

# TIMING VIEW
# One corner a session, from constraints without a port driving cell, so
# that the clock port's arcs hold no driver delay.
read_db $::env(PREVIOUS_DB)
read_kit_libs $corner
read_sdc $::env(SDC)
source $::env(KIT_DIR)/setRC.tcl
estimate_parasitics -placement

set view [string tolower $corner]
write_timing_model -library_name ${design}_$view -cell_name $design $stage_dir/${design}_$view.lib

# LAYOUT VIEW
if {$view eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $stage_dir/$design.lef
}
