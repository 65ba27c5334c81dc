source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/scan.tcl
source $::env(FLOW_DIR)/mxe_top/partition_clock.tcl

# GATES ALIGNED ON GLOBAL ROUTES
# The tree builder balances clock gates on placement estimates, and the
# routed wires can part them again. A gate whose registers lie more than
# tolerance ps after their aim at FF on global routes gets a feed of its
# own: a head buffer beside the driver of a net above it on its own branch
# and, for a long way, a second buffer midway or beside the gate. The aim
# is the earliest gate's registers, but no further ahead of the registers
# that they launch into (below the partner gate) than in that earliest
# column. Net, buffers and place are chosen by trial, each read on global
# routes again (the procedure named by estimate), for the arrival nearest
# the aim that is not earlier, with at most max_slew ps at the gate's clock
# pin and at most 1 ps added to the tapped net. Moving the gate itself onto
# a net above, or a buffer midway from it, loaded that net with the wire and
# made the registers below it later, and a net on another branch parted the
# gate from its partner higher up, so that on-chip variation cost hold cells
# on the step into S2 (run R29).
proc tree_ancestors {net} {
  set nets {}
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    set upper [$net getFirstOutput]
    if {$upper ne "NULL" && [string match BUF* [[[$upper getInst] getMaster] getName]]
        && ![[$upper getInst] isDoNotTouch]} {
      lappend nets $net
    }
  }
  return $nets
}

# A feed from net to the gate's clock pin: a head buffer beside the net's
# driver, so that the net takes one more input pin and no wire, and where
# the feed names a second buffer, that one the given share of the way from
# the driver to the gate. Returns the buffers.
proc feed_gate {gate net feed name} {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  $clock_pin connect $net
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set loads [list [get_pins [$gate getName]/CLK]]
  set buffers {}
  if {[llength $feed] == 3} {
    lassign $feed head second share
    lassign [$gate getLocation] gate_x gate_y
    set second_x [expr {int(round($x + $share * ($gate_x - $x)))}]
    set second_y [expr {int(round($y + $share * ($gate_y - $y)))}]
    set buffer [insert_buffer -buffer_cell $second -load_pins $loads \
      -location [list [micron $second_x] [micron $second_y]] -buffer_name ${name}_gate -net_name ${name}_gate]
    set loads [list [get_pins [get_full_name $buffer]/A]]
    lappend buffers [sta::sta_to_db_inst $buffer]
  } else {
    set head $feed
  }
  set buffer [insert_buffer -buffer_cell $head -load_pins $loads \
    -location [list [micron $x] [micron $y]] -buffer_name ${name}_head -net_name ${name}_head]
  lappend buffers [sta::sta_to_db_inst $buffer]
  return $buffers
}

# The gate's clock pin back on net, and the feed's buffers and nets gone
proc unfeed_gate {gate buffers net} {
  set clock_pin [$gate findITerm CLK]
  $clock_pin disconnect
  foreach buffer $buffers {
    set fed [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $fed
  }
  $clock_pin connect $net
}

# Mean arrival at FF of the register clock pins below a gate, through its
# leaf buffers
proc gate_register_mean {name clock} {
  set block [ord::get_db_block]
  set sum 0.0
  set count 0
  set nets [list [[[$block findInst $name] findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
        set sum [expr {$sum + [clock_pin_arrival [get_pins [$inst getName]/CLK] $clock fast]}]
        incr count
      }
    }
  }
  if {$count == 0} {
    error "clock: no registers below $name"
  }
  return [expr {$sum / $count}]
}

proc align_gate_clocks {gates partners clock feeds window tolerance max_slew estimate} {
  set block [ord::get_db_block]
  set arrivals {}
  set means {}
  set partner_means {}
  foreach name $gates partner $partners {
    dict set arrivals $name [clock_pin_arrival [get_pins $name/CLK] $clock fast]
    dict set means $name [gate_register_mean $name $clock]
    dict set partner_means $name [gate_register_mean $partner $clock]
  }
  set earliest [lindex [lsort -real -stride 2 -index 1 $means] 0]
  set least [dict get $means $earliest]
  set offset [expr {[dict get $partner_means $earliest] - $least}]
  puts [format "clock: earliest registers below %s at %.1f ps at FF, %.1f ps before those that they launch into" \
    $earliest $least $offset]
  set fed 0
  foreach name $gates {
    set now [dict get $arrivals $name]
    set aim [expr {max($least, [dict get $partner_means $name] - $offset)}]
    set target [expr {$now - ([dict get $means $name] - $aim)}]
    if {$now - $target <= $tolerance} {
      puts [format "clock: %s at %.1f ps at FF, its registers %.1f ps after their aim, stays" $name $now [expr {$now - $target}]]
      continue
    }
    set gate [$block findInst $name]
    set home [[$gate findITerm CLK] getNet]
    set candidates {}
    foreach net [tree_ancestors $home] {
      set at [clock_pin_arrival [get_pins [[[$net getFirstOutput] getInst] getName]/Y] $clock fast]
      if {$at <= $target - 5.0 && $at >= $target - $window} {
        lappend candidates $net
      }
    }
    set best {}
    set best_gap [expr {abs($now - $target)}]
    set best_at $now
    set trial 0
    foreach net $candidates {
      set tap [get_pins [[[$net getFirstOutput] getInst] getName]/Y]
      set tap_before [clock_pin_arrival $tap $clock fast]
      foreach feed $feeds {
        set buffers [feed_gate $gate $net $feed clk_gate_trial_[incr trial]]
        $estimate
        set at [clock_pin_arrival [get_pins $name/CLK] $clock fast]
        set slew [get_property [get_pins $name/CLK] slew_max]
        set shift [expr {[clock_pin_arrival $tap $clock fast] - $tap_before}]
        unfeed_gate $gate $buffers $home
        puts [format "clock: trial %s from %s by {%s}, %.1f ps at FF, slew %.1f ps, the net %+.1f ps" \
          $name [$net getName] $feed $at $slew $shift]
        if {abs($at - $target) < $best_gap && $at >= $target - 1.0 && $slew <= $max_slew && $shift <= 1.0} {
          set best [list $net $feed]
          set best_gap [expr {abs($at - $target)}]
          set best_at $at
        }
      }
    }
    if {[llength $best]} {
      lassign $best net feed
      set feed_name clk_gate_feed_[incr fed]
      feed_gate $gate $net $feed $feed_name
      puts [format "clock: %s from %.1f to %.1f ps at FF by %s {%s} from %s, %d trials, aimed at %.1f ps" \
        $name $now $best_at $feed_name $feed [$net getName] $trial $target]
    } else {
      puts [format "clock: %s at %.1f ps at FF stays, %d trials nearer none, aimed at %.1f ps" \
        $name $now $trial $target]
    }
  }
  if {$fed} {
    detailed_placement
    $estimate
  }
  return $fed
}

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
#
# The tree builder picks each gate's flavour for its own balance, not for
# the enable. An RVT gate's enable setup at SS is about 20 ps longer than an
# LVT gate's, which the 1.2 GHz grade, whose shortest top path this enable
# is, cannot spare: there GATE_FLAVOUR makes each S1 gate LVT. The 1.0 GHz
# grade names none and keeps the tree builder's flavours: its enables keep
# over 150 ps at SS, and LVT gates there took 1,497 hold buffers against
# its target of 1,451 (run R37).
foreach name [lsort [lmap inst [get_cells -hierarchical u_input.gen_column*.u_gate.u_icg] {get_full_name $inst}]] {
  drive_leaves_from_gate [$block findInst $name] 4 $::env(GATE_FLAVOUR)
}
estimate_parasitics -placement

# BALANCE
# Delay stages go in at the head of whichever side is early, the
# partitions' trunk or the top's tree, until the partitions' registers are
# reached no later than the top's and less than a stage before them at FF,
# where hold is at risk. A late partition costs hold cells on its operand
# and drain-request inputs: in the 1.0 GHz top the operand inputs took no
# cell with the partitions 7.8 ps early (run R30) and 508 with them 9.6 ps
# late (R32), and the partitions' outputs into the south strip took none at
# either. Arrivals are read on global routes: the placement estimate had the
# wires to the south pins 35 ps slower than they routed on M7.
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
for {set stages 1} {$stages <= 40 && ($offset > 0 || $offset <= -$step)} {incr stages} {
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

# S1 GATES ALIGNED
# S1's four column gates are sinks of the tree above. In the 1.0 GHz top the
# gates of columns 0 and 1 came 12 to 15 ps after those of columns 2 and 3
# at FF once routed, so their registers sat at the mean rather than one
# buffer ahead of it, and their op_data bits took two delay cells where
# columns 2 and 3 took one (run R29). Each S1 gate is aimed at the earliest
# S1 column, with S2's gate of its column as partner. A gate moves only
# where it misses its aim by more than GATE_TOLERANCE. Global routes put the
# 1.2 GHz gates up to 9 ps apart from their routed arrivals (R26), and there
# a 5 ps tolerance cost 10 ps of setup (R29), so that grade keeps 10 ps. The
# 1.0 GHz top has setup to spare and takes 5 ps: at 10 ps its gates 6 to
# 9 ps late stayed, and 440 op_data bits took two delay cells (R32).
set s1_gates [lsort [lmap inst [get_cells -hierarchical u_input.gen_column*.u_gate.u_icg] {get_full_name $inst}]]
set feeds {}
foreach head {BUFx6f_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R} {
  lappend feeds $head
}
foreach head {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx16f_ASAP7_75t_R} {
  foreach share {0.5 0.75 1.0} {
    foreach second {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx12_ASAP7_75t_R} {
      lappend feeds [list $head $second $share]
    }
  }
}
set s2_gates [lmap name $s1_gates {regsub {^u_input\.gen_column\\?\[(\d)\\?\]\.u_gate} $name {u_column\1.u_beat_gate}}]
align_gate_clocks $s1_gates $s2_gates clk $feeds 90 $::env(GATE_TOLERANCE) 60 routed_estimate
read_sdc $::env(SDC)
report_partition_clock $stage_dir/partition_clock_balanced.rpt

# SCAN ORDER
order_chains_by_tree [file dirname $::env(PREVIOUS_DB)]/scan_chains.txt $stage_dir/scan_chains.txt 15
estimate_parasitics -placement

# TIMING REPAIR
# Setup at SS and hold at FF. Port paths (at the top's ports and at the
# partitions' pins) must keep 6 ps of hold in hand at FF for the difference
# between timing the levels apart and flat, and are repaired to 8 ps, since
# sign-off's own extraction has read a port path a few tenths of a
# picosecond worse than the flow's. Paths between two of the top's own
# registers time alike apart and flat, and are repaired to 2 ps after
# routing alone: on placement estimates the step from S1 into S2 took
# delay cells that the routed paths did not need (u_column1.south_b[17]
# kept 3.4 ps without its HB1xp67 in the 1.2 GHz top, run R29). The SDC
# and sign-off keep every check; the repair alone is narrowed.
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
hold_on_port_paths_only
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 50
hold_on_all_paths
set_dont_use $delay_cells
detailed_placement
check_placement -verbose
check_spares [file dirname $::env(PREVIOUS_DB)]/spares.csv

report_clock_figures $stage_dir/clocks.rpt
report_partition_clock $stage_dir/partition_clock.rpt
report_stage cts placement

save_stage
