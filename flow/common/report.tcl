# AREA
# Cells, taps included and fillers left out, and macros against the core
proc area_figures {} {
  set cell_area 0.0
  set macro_area 0.0
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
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

# CLOCK PIN SLEW
# The worst slew at any register or macro clock pin, over the corners loaded
proc clock_pin_slew {} {
  set worst 0.0
  foreach pin [all_registers -clock_pins] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

# TIMING AND AREA
# parasitics is placement or global_routing for a new estimate, or empty
# for the parasitics in place. With both corners loaded, setup is worst at
# SS and hold at FF.
proc report_stage {name {parasitics ""}} {
  global stage_dir
  set prefix $stage_dir/$name
  if {$parasitics ne ""} {
    estimate_parasitics -$parasitics
  }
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
    "hold TNS (ps): [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]" \
    "cells: $cells" \
    "cell area (um2): [format %.1f $cell_area]" \
    "macro area (um2): [format %.1f $macro_area]" \
    "core (um): [format %.3f [micron [$core dx]]] x [format %.3f [micron [$core dy]]]" \
    "utilization (%): [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"]
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    lappend lines "clock pin slew (ps): [format %.1f [clock_pin_slew]]"
  }
  set summary [open ${prefix}_summary.rpt w]
  foreach line $lines {
    puts $line
    puts $summary $line
  }
  close $summary
}

# ROUTER CHECK
# The router's own rule check on the wires as they stand; returns the
# number of markers, which the report file lists.
proc router_violations {file} {
  detailed_route -check_only -output_drc $file -verbose 0
  set count 0
  set in [open $file]
  while {[gets $in line] >= 0} {
    if {[string match "violation type:*" [string trim $line]]} {
      incr count
    }
  }
  close $in
  return $count
}

# CELLS BY KIND
# Clock buffers are the buffers and inverters that drive a clock net; hold
# buffers are those that hold repair named; the other buffers come from port
# buffering and setup repair. Threshold flavours count every cell but
# macros, taps and fill.
proc report_cell_kinds {file} {
  set counts [dict create macros 0 registers 0 clock_gates 0 logic 0 buffers 0 hold_buffers 0 clock_buffers 0 taps 0 fill 0 \
                          rvt 0 lvt 0 slvt 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![$master isBlock] && ![string match TAPCELL* $name] && ![string match FILLER* $name] && ![string match DECAP* $name]} {
      switch -regexp -- $name {
        {_ASAP7_75t_R$} { dict incr counts rvt }
        {_ASAP7_75t_L$} { dict incr counts lvt }
        {_ASAP7_75t_SL$} { dict incr counts slvt }
      }
    }
    if {[$master isBlock]} {
      set kind macros
    } elseif {[string match TAPCELL* $name]} {
      set kind taps
    } elseif {[string match FILLER* $name] || [string match DECAP* $name]} {
      set kind fill
    } elseif {[string match SDF* $name] || [string match DFF* $name]} {
      set kind registers
    } elseif {[string match ICG* $name]} {
      set kind clock_gates
    } elseif {[string match BUF* $name] || [string match INV* $name] || [string match HB* $name]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL" && [sta::is_clock [get_pins [$inst getName]/Y]]} {
        set kind clock_buffers
      } elseif {[string match INV* $name]} {
        set kind logic
      } elseif {[string match hold* [$inst getName]]} {
        set kind hold_buffers
      } else {
        set kind buffers
      }
    } else {
      set kind logic
    }
    dict incr counts $kind
  }
  set out [open $file w]
  dict for {kind count} $counts {
    puts $out "$kind $count"
    puts "cells: $kind $count"
  }
  close $out
}
