source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/scan.tcl

open_stage_corners

# The platform's clock wire value is about 51 ohm/um; the tree runs on M5,
# which has 19.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# CLOCK TREE
# One tree a clock, clk and ring_clk, with the SRAMs' clock gates among the
# registers' sinks. The sinks' slew is held under the clock pin limit of
# 60 ps at the slow corner, so that it holds at every corner.
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -max_skew 30 -max_sink_slew 60
buffer_bare_clock_ports BUFx12_ASAP7_75t_R
buffer_clock_pins {clk ring_clk} BUFx12_ASAP7_75t_R 1.5
detailed_placement

# CONSTRAINTS ON THE TREE
# Port delays now count from the registers' mean clock arrival, read with
# the tree's wires in place.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)

# SRAM CLOCKS
# The SRAM views hold every input 50 ps past the clock at every corner, and
# the registers that launch into a macro stand beside it. Each macro is
# therefore clocked ahead of its launch registers: 8 ps of uncertainty and
# about 6 ps of OCV on the branches that differ, less the least clock-to-Q
# and inverter after it (about 55 ps at FF), leave 9 ps, and 20 ps keeps
# the last buffer off these paths. The read paths gain the same time.
set sram_advance 20
schedule_macro_clocks clk $sram_advance
detailed_placement

# SCAN ORDER
order_chains_by_tree [file dirname $::env(PREVIOUS_DB)]/scan_chains.txt $stage_dir/scan_chains.txt 15
estimate_parasitics -placement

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
check_spares [file dirname $::env(PREVIOUS_DB)]/spares.csv

check_macro_schedule clk $sram_advance
report_clock_figures $stage_dir/clocks.rpt
report_stage cts placement

save_stage
