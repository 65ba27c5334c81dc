source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/mxe_top/partition_clock.tcl

open_stage_corners
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set block [ord::get_db_block]

# PARTITION CLOCK PINS OFF THE TREE
# The south row's clock pins lie in the plain channel, where no buffer can
# stand. Left to the tree builder they were reached through the south strip
# at about 440 ps at SS, and the top's registers, balanced to that plus the
# partitions' own 282 ps, at about 750 ps. The pins are therefore taken off
# the net for the tree builder and get a short trunk of their own from the
# north strip, built below.
set partitions [lsort [lmap inst [get_cells u_part*] {get_full_name $inst}]]
set clk_port_net [[$block findBTerm clk] getNet]
foreach name $partitions {
  [[$block findInst $name] findITerm clk] disconnect
}

# CLOCK TREE
# One tree a clock for the top's registers and clock gates. ring_clk keeps
# the partitions' ring clock pins among its sinks, balanced by the tree
# builder with the insertion delay of the partition's views. The sinks'
# slew is held under the 60 ps clock pin limit at the slow corner. A
# BUFx16f root and trunk took the register tree from about 560 to 450 ps.
set tree_buffers {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_R -buf_list $tree_buffers -max_skew 30 -max_sink_slew 60
buffer_bare_clock_ports BUFx12_ASAP7_75t_R
set register_roots {}
foreach iterm [$clk_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend register_roots [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
}

# PARTITION CLOCK TRUNK
# A root buffer, one branch buffer for the west and one for the east column
# pair, and a column buffer in the north strip straight above each column's
# clock pins. The column buffer drives the north partition's pin below it
# and the south partition's pin across the north partition on M7. The
# trunk runs on M6 and M7, whose resistance is the lowest of the signal
# layers; routed so, the south pins were reached within a few picoseconds
# of the north ones.
proc trunk_buffer {master loads x y name} {
  global trunk
  set inst [insert_buffer -buffer_cell $master -load_pins $loads -location [list $x $y] \
    -buffer_name $name -net_name $name]
  set_net_routing -layers M6-M7 [get_nets -of_objects [get_pins [get_full_name $inst]/Y]]
  lappend trunk $inst
  return [get_pins [get_full_name $inst]/A]
}

set master [[$block findInst [lindex $partitions 0]] getMaster]
set pin_box [lindex [[lindex [[$master findMTerm clk] getMPins] 0] getGeometry] 0]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set strip_y [expr {[micron [[[$block findInst u_part0] getBBox] yMax]] + 0.6}]
foreach name $partitions {
  [[$block findInst $name] findITerm clk] connect $clk_port_net
}

set trunk {}
set column_inputs {}
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  set x [micron [expr {[[[$block findInst u_part$column] getBBox] xMin] + $pin_x}]]
  lappend column_inputs [trunk_buffer BUFx12_ASAP7_75t_R \
    [list [get_pins u_part$column/clk] [get_pins u_part[expr {$column + 4}]/clk]] $x $strip_y clk_partition_column$column]
  lappend column_x $x
}
set branch_inputs {}
set branch_x {}
foreach {side first second} {west 0 1 east 2 3} {
  set x [expr {([lindex $column_x $first] + [lindex $column_x $second]) / 2}]
  lappend branch_inputs [trunk_buffer BUFx12_ASAP7_75t_R [lrange $column_inputs $first $second] $x $strip_y clk_partition_$side]
  lappend branch_x $x
}
set x [expr {([lindex $branch_x 0] + [lindex $branch_x 1]) / 2}]
set partition_root [trunk_buffer BUFx16f_ASAP7_75t_R $branch_inputs $x $strip_y clk_partition_root]

detailed_placement
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
report_partition_clock $stage_dir/partition_clock_tree.rpt

# OPERAND INPUT REGISTERS
# op_data has 0 ps of hold at the mean register arrival and reaches S1
# through one port buffer, while S1's gates take their enable from op_valid
# with the least time of any top path at SS. Each S1 gate therefore drives
# its leaves without the root buffer below it, which brings S1 ahead of the
# mean by that buffer and leaves the gate's own clock where it was.
foreach name [lsort [lmap inst [get_cells -hierarchical u_input.gen_column*.u_gate.u_icg] {get_full_name $inst}]] {
  drive_leaves_from_gate [$block findInst $name] 4
}
estimate_parasitics -placement

# BALANCE
# Delay stages go in at the head of whichever side is early, the
# partitions' trunk or the top's tree, until the partitions' registers are
# reached within half a stage of the top's at FF, where hold is at risk.
# Arrivals are read on global routes: the placement estimate had the wires
# to the south pins 35 ps slower than they routed on M7.
set_routing_layers -signal M2-M7 -clock M2-M7
proc routed_estimate {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}
routed_estimate
proc fast_offset {} {
  global partitions
  set top [mean_clock_arrival clk fast]
  set insertion [partition_insertion clk fast]
  set sum 0.0
  foreach name $partitions {
    set sum [expr {$sum + [pin_arrival [get_pins $name/clk] clk fast] + $insertion - $top}]
  }
  return [expr {$sum / [llength $partitions]}]
}
set offset [fast_offset]
set step 15.0
for {set stages 1} {$stages <= 40 && abs($offset) > $step / 2} {incr stages} {
  if {$offset < 0} {
    set head $partition_root
    set side partition
  } else {
    set head [lindex $register_roots 0]
    set side register
  }
  set location [[$block findInst [get_full_name [$head instance]]] getLocation]
  set stage [insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [list $head] \
    -location [list [micron [lindex $location 0]] [micron [lindex $location 1]]] \
    -buffer_name clk_${side}_delay -net_name clk_${side}_delay]
  if {$side eq "partition"} {
    set partition_root [get_pins [get_full_name $stage]/A]
  } else {
    set register_roots [list [get_pins [get_full_name $stage]/A]]
  }
  lappend trunk $stage
  routed_estimate
  set next [fast_offset]
  set step [expr {abs($next - $offset)}]
  set offset $next
  puts [format "clock: delay stage %d on the %s side, partitions later than the top by %.1f ps at FF" $stages $side $offset]
}
foreach inst $trunk {
  set_dont_touch $inst
}
detailed_placement
routed_estimate
read_sdc $::env(SDC)
report_partition_clock $stage_dir/partition_clock_balanced.rpt

# SCAN ORDER
order_chains_by_tree [file dirname $::env(PREVIOUS_DB)]/scan_chains.txt $stage_dir/scan_chains.txt 15
estimate_parasitics -placement

# TIMING REPAIR
# Setup at SS and hold at FF. Port paths must keep 6 ps of hold in hand at
# FF for the difference between timing the levels apart and flat. Hold is
# repaired to 8 ps, since sign-off's own extraction has read a port path
# a few tenths of a picosecond worse than the flow's.
#
# Every operand input needs about 100 ps of hold at SS, from the derates on
# the clock latency that its input delay counts from, so the delay cells
# (HB*xp67) are freed for hold repair and its buffer cap raised.
set hold_margin 8
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
                 HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
repair_design
repair_timing -setup
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
check_spares [file dirname $::env(PREVIOUS_DB)]/spares.csv

report_clock_figures $stage_dir/clocks.rpt
report_partition_clock $stage_dir/partition_clock.rpt
report_stage cts placement

save_stage
