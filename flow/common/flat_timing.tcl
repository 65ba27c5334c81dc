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
# The top's functional constraints, with the port delays counted from the
# registers' mean clock arrival once the clocks are propagated.
set ::clock_tree_built 1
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

# Paths from a register to a register or a macro pin are judged. Port paths
# are left to each level's own sign-off, because in a flat session the mean
# clock arrival that places the port delays counts the partitions' registers
# too and so moves the ports' reference.
proc worst_internal_slack {min_max} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay $min_max -from [all_registers -clock_pins] \
                      -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack] {
    if {[$path_end is_output_delay]} {
      continue
    }
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "flat timing: no register-to-register path found"
  }
  return $worst
}

set setup [worst_internal_slack max]
set hold [worst_internal_slack min]
set out [open $stage_dir/summary_$view.rpt w]
foreach line [list \
  "corner: $corner" \
  "worst setup slack, all paths (ps): [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]" \
  "worst hold slack, all paths (ps): [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]" \
  "worst setup slack between registers (ps): [format %.1f $setup]" \
  "worst hold slack between registers (ps): [format %.1f $hold]"] {
  puts "flat timing: $line"
  puts $out $line
}
close $out

# VERDICT
# Setup is judged at the slow corner and hold at the fast one.
set judged [expr {$corner eq "SS" ? $setup : $hold}]
set kind [expr {$corner eq "SS" ? "setup" : "hold"}]
if {$judged < 0} {
  puts "flat timing: FAILED, $kind slack [format %.1f $judged] ps at $corner"
  exit 1
}
puts "flat timing: passed, $kind slack [format %.1f $judged] ps at $corner"
