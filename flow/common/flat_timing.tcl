source $::env(FLOW_DIR)/common/kit.tcl

set stage_dir $::env(STAGE_DIR)
file mkdir $stage_dir
set view [string tolower $corner]

# NETLISTS
# The partition's final netlist defines mxe_part, so its views are not
# read: every partition register is timed through its own clock tree and
# extracted wires. The design is linked from Liberty alone, with its
# hierarchy kept for the partitions' parasitics.
foreach lib $::env(${corner}_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier mxe_top

# PARASITICS
set partitions [lsort [lmap inst [get_cells u_part*] {get_full_name $inst}]]
if {[llength $partitions] != 8} {
  error "flat timing: [llength $partitions] partitions found, 8 expected"
}
read_spef $::env(TOP_SPEF)
foreach name $partitions {
  read_spef -path $name $::env(PART_SPEF)
}

# CONSTRAINTS
# The top's functional constraints as resolved for this corner on the final
# layout, so that every port delay counts from the register that the top's
# own sign-off chose.
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# PARTITION CONSTRAINTS
# The top's constraints stop at the partitions' pins, so the partition's own
# crossing bounds are applied again under each instance from the partition's
# file, and its SRAMs keep their doubled derates.
set core_period [sta::time_sta_ui [[lindex [get_clocks clk] 0] period]]
set ring_period [sta::time_sta_ui [[lindex [get_clocks ring_clk] 0] period]]
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]
foreach name $partitions {
  set instance_prefix $name/
  source $::env(PART_CROSSINGS_SDC)
}

if {[info exists ::env(EXTRA_SETUP_UNCERTAINTY)]} {
  set_clock_uncertainty -setup [expr {30 + $::env(EXTRA_SETUP_UNCERTAINTY)}] [get_clocks clk]
  puts "flat timing: setup uncertainty on clk raised by $::env(EXTRA_SETUP_UNCERTAINTY) ps"
}
if {[info exists ::env(EXTRA_HOLD_UNCERTAINTY)]} {
  set_clock_uncertainty -hold [expr {8 + $::env(EXTRA_HOLD_UNCERTAINTY)}] [get_clocks clk]
  puts "flat timing: hold uncertainty on clk raised by $::env(EXTRA_HOLD_UNCERTAINTY) ps"
}

# REPORTS
check_setup -verbose > $stage_dir/check_setup_$view.rpt
report_checks -path_delay max -group_path_count 20 -digits 1 > $stage_dir/setup_$view.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $stage_dir/hold_$view.rpt
report_checks -path_delay min -through [get_pins u_part*/*] -group_path_count 20 -digits 1 > $stage_dir/hold_boundary_$view.rpt
report_checks -path_delay max -through [get_pins u_part*/*] -group_path_count 20 -digits 1 > $stage_dir/setup_boundary_$view.rpt
report_checks -path_delay max -format end -slack_max 0 -group_path_count 100000 -digits 1 > $stage_dir/setup_failing_$view.rpt
report_checks -path_delay min -format end -slack_max 0 -group_path_count 100000 -digits 1 > $stage_dir/hold_failing_$view.rpt
report_clock_latency -digits 1 > $stage_dir/clocks_$view.rpt

proc worst_slack {min_max args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $min_max {*}$args -group_path_count 1 -sort_by_slack] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "flat timing: no path found for $min_max $args"
  }
  return $worst
}

# Port paths of the top, each side on its own
set top_inputs [lsearch -all -inline -not [all_inputs] [get_ports {clk ring_clk}]]
report_checks -path_delay max -from $top_inputs -group_path_count 5 -digits 1 > $stage_dir/setup_inputs_$view.rpt
report_checks -path_delay min -from $top_inputs -group_path_count 5 -digits 1 > $stage_dir/hold_inputs_$view.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -digits 1 > $stage_dir/setup_outputs_$view.rpt
report_checks -path_delay min -to [all_outputs] -group_path_count 5 -digits 1 > $stage_dir/hold_outputs_$view.rpt

set setup [worst_slack max]
set hold [worst_slack min]
set out [open $stage_dir/summary_$view.rpt w]
foreach line [list \
  "corner: $corner" \
  "worst setup slack, all paths (ps): [format %.1f $setup]" \
  "worst hold slack, all paths (ps): [format %.1f $hold]" \
  "worst setup slack from input ports (ps): [format %.1f [worst_slack max -from $top_inputs]]" \
  "worst hold slack from input ports (ps): [format %.1f [worst_slack min -from $top_inputs]]" \
  "worst setup slack to output ports (ps): [format %.1f [worst_slack max -to [all_outputs]]]" \
  "worst hold slack to output ports (ps): [format %.1f [worst_slack min -to [all_outputs]]]" \
  "worst setup slack between registers (ps): [format %.1f [worst_slack max -from [all_registers -clock_pins] -to [all_registers -data_pins]]]" \
  "worst hold slack between registers (ps): [format %.1f [worst_slack min -from [all_registers -clock_pins] -to [all_registers -data_pins]]]"] {
  puts "flat timing: $line"
  puts $out $line
}
close $out

# VERDICT
# Every path, ports included, setup and hold at every corner, and at SS
# setup no less than the grade's floor (SETUP_FLOOR, in ps).
if {![info exists ::env(SETUP_FLOOR)] || ![string is double -strict $::env(SETUP_FLOOR)]} {
  error "flat timing: SETUP_FLOOR is not set to a number"
}
set setup_floor [expr {$corner eq "SS" ? $::env(SETUP_FLOOR) : 0.0}]
set failed 0
foreach {kind slack floor} [list setup $setup $setup_floor hold $hold 0.0] {
  if {$slack < $floor} {
    puts "flat timing: FAILED, $kind slack [format %.1f $slack] ps at $corner, under [format %.1f $floor] ps"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "flat timing: passed, setup slack [format %.1f $setup] ps (at least [format %.1f $setup_floor]) and hold slack [format %.1f $hold] ps at $corner"
