source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/spares.tcl
source $::env(FLOW_DIR)/common/clock.tcl
source $::env(FLOW_DIR)/mxe_top/partition_clock.tcl

# HOLD ECO ON THE ROUTED TOP
# The routed database is timed on OpenRCX's extraction
# (flow/common/rcx_extract.tcl), and each end whose hold at SS or FF is
# under ECO_HOLD_MARGIN ps there gets hold cells, which are placed and routed
# into the standing layout. A layout with no such end passes unchanged.
set ::clock_tree_built 1
open_stage_corners
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
set block [ord::get_db_block]
set margin $::env(ECO_HOLD_MARGIN)
set delay_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
                 HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc read_openrcx {name} {
  global stage_dir
  write_def $stage_dir/$name.def
  set ::env(RCX_DEF) $stage_dir/$name.def
  set ::env(RCX_SPEF) $stage_dir/$name.spef
  set log $stage_dir/$name.rcx.log
  if {[catch {exec openroad -exit -no_init -no_splash -threads $::env(THREADS) \
                $::env(FLOW_DIR)/common/rcx_extract.tcl >& $log}]} {
    error "eco: the extraction failed, see $log"
  }
  set in [open $log]
  set text [read $in]
  close $in
  if {![string match "*rcx extract: * via resistances, wrote $stage_dir/$name.spef*" $text]} {
    error "eco: the extraction wrote no parasitics, see $log"
  }
  read_spef -corner slow $stage_dir/$name.spef
  read_spef -corner fast $stage_dir/$name.spef
  read_sdc $::env(SDC)
}

# Ends under the margin at either corner, with their slack
proc hold_ends {margin} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay min -slack_max [expr {$margin - 1e-3}] \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend ends [list [get_full_name [$path_end pin]] [sta::time_sta_ui [$path_end slack]]]
  }
  return $ends
}

read_openrcx before
report_stage eco_before
set ends [hold_ends $margin]
foreach end $ends {
  puts [format "eco: %s at %.2f ps of hold" {*}$end]
}
puts "eco: [llength $ends] ends under $margin ps of hold at SS or FF"

if {[llength $ends]} {
  set placed [llength [$block getInsts]]
  set_routing_layers -signal M2-M7 -clock M2-M7
  global_route -start_incremental
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -hold_missed_only
  set_dont_use $delay_cells
  detailed_placement
  global_route -end_incremental -congestion_report_file $stage_dir/congestion.rpt
  detailed_route -output_drc $stage_dir/drc_route.rpt -verbose 1 -droute_time_limit 1800
  puts "eco: [expr {[llength [$block getInsts]] - $placed}] cells added"

  read_openrcx after
  set left [hold_ends 0.0]
  if {[llength $left]} {
    error "eco: [llength $left] ends still miss hold, the worst [lindex $left 0]"
  }
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  if {$setup < 0} {
    error "eco: setup slack [format %.1f $setup] ps after the ECO"
  }
  puts [format "eco: worst hold %.2f ps, worst setup %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] $setup]
}

# CHECKS
check_placement -verbose
set faults [check_wiring]
if {$faults > 0} {
  error "eco: $faults wiring faults"
}
set violations [router_violations $stage_dir/drc.rpt]
puts "eco: $violations router violations"
if {$violations > 0} {
  error "eco: $violations router violations"
}
set antennas [check_antennas -report_file $stage_dir/antenna.rpt]
puts "eco: $antennas antenna violations"
if {$antennas > 0} {
  error "eco: $antennas antenna violations"
}
check_spares [file dirname $::env(PREVIOUS_DB)]/spares.csv
report_stage eco
save_stage
