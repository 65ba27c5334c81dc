# AREA
# Cells, taps included, and macros against the core
proc area_figures {} {
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[micron [$master getWidth]] * [micron [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [[ord::get_db_block] getCoreArea]
  set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
  return [list $cells $cell_area $macro_area $core_area]
}

# TIMING AND AREA AT THE SLOW CORNER
# parasitics is placement or global_routing.
proc report_stage {name parasitics} {
  global stage_dir
  set prefix $stage_dir/$name
  estimate_parasitics -$parasitics
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
  report_checks -path_delay max -format end -slack_max 0 -group_path_count 100000 -digits 1 > ${prefix}_failing.rpt
  report_checks -path_delay min -group_path_count 10 -digits 1 > ${prefix}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
  report_checks -unconstrained -path_delay max -group_path_count 5 -digits 1 > ${prefix}_unconstrained.rpt
  check_setup -verbose > ${prefix}_check_setup.rpt

  lassign [area_figures] cells cell_area macro_area core_area
  set core [[ord::get_db_block] getCoreArea]

  set lines [list \
    "worst setup slack (ps): [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]" \
    "setup TNS (ps): [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]" \
    "worst hold slack (ps): [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]" \
    "cells: $cells" \
    "cell area (um2): [format %.1f $cell_area]" \
    "macro area (um2): [format %.1f $macro_area]" \
    "core (um): [format %.3f [micron [$core dx]]] x [format %.3f [micron [$core dy]]]" \
    "utilization (%): [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"]
  set summary [open ${prefix}_summary.rpt w]
  foreach line $lines {
    puts $line
    puts $summary $line
  }
  close $summary
}
