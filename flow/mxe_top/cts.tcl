source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/report.tcl

open_stage_corners
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# CLOCK TREE
# One tree a clock. The partitions' clock pins are sinks with the insertion
# delay of their timing views, so the top's registers are balanced against
# the partitions' own registers.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -max_skew 30 -max_sink_slew 60
buffer_bare_clock_ports BUFx12_ASAP7_75t_R
detailed_placement

# CONSTRAINTS ON THE TREE
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)

# TIMING REPAIR
# Setup at SS and hold at FF. Port paths must keep 6 ps of hold in hand at
# FF for the difference between timing the levels apart and flat. Hold is
# repaired to 8 ps, since sign-off's own extraction has read a port path
# a few tenths of a picosecond worse than the flow's.
set hold_margin 8
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

report_clock_figures $stage_dir/clocks.rpt
report_stage cts placement

save_stage
