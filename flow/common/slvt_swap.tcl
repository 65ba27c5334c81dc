source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/spares.tcl

set ::clock_tree_built 1
open_stage_corners
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)
read_sdc $::env(SDC)
file copy -force [file dirname $::env(PREVIOUS_DB)]/spares.csv $stage_dir/spares.csv
report_stage slvt_before

set block [ord::get_db_block]
set db [ord::get_db]

# SLVT BUDGET
# The swap stops well short of the 25% limit, so that the level and the
# block keep room for a later change.
set standard_cells 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName]] && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    incr standard_cells
  }
}
set budget [expr {int(0.20 * $standard_cells)}]

proc slvt_count {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

proc slvt_twin {inst} {
  set name [[$inst getMaster] getName]
  if {[$inst isDoNotTouch] || ![regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base]} {
    return NULL
  }
  return [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
}

# SWAP ON FAILING PATHS
# Each path that misses the margin at SS gets its slowest cells moved to
# their SLVT twins, same footprint and pins, until their delays cover the
# miss at the share that SLVT gains. The wires stay as routed. Rounds repeat
# on the paths that still miss, since paths share cells.
set margin 5.0
set gain 0.20
set swapped {}
for {set round 1} {$round <= 8} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin]
  if {![llength $ends]} {
    break
  }
  set chosen [dict create]
  foreach end $ends {
    set need [expr {$margin - [get_property $end slack]}]
    set delays {}
    set previous ""
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {[get_property $pin direction] eq "output" && $previous ne "" && ![$pin is_top_level_port]} {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[slvt_twin $inst] ne "NULL"} {
          lappend delays [list [expr {$arrival - $previous}] $inst]
        }
      }
      set previous $arrival
    }
    set covered 0.0
    foreach item [lsort -real -decreasing -index 0 $delays] {
      if {$covered >= $need} {
        break
      }
      lassign $item delay inst
      dict set chosen $inst 1
      set covered [expr {$covered + $gain * $delay}]
    }
  }
  if {![dict size $chosen]} {
    puts "slvt swap: round $round, [llength $ends] paths under $margin ps, no cell left to swap"
    break
  }
  if {[slvt_count] + [dict size $chosen] > $budget} {
    puts "slvt swap: round $round would pass the budget of $budget SLVT cells, stopped"
    break
  }
  foreach inst [dict keys $chosen] {
    lappend swapped [list $inst [[$inst getMaster] getName]]
    $inst swapMaster [slvt_twin $inst]
  }
  puts "slvt swap: round $round, [llength $ends] paths under $margin ps, [dict size $chosen] cells to SLVT,\
    worst setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
}

# HOLD AFTER THE SWAP
# A faster cell can take a path under the hold margin at FF. Such cells go
# back to their first flavour.
set hold_margin 6.0
set restored 0
foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
      continue
    }
    set inst [sta::sta_to_db_inst [$pin instance]]
    foreach item $swapped {
      lassign $item swapped_inst first
      if {$swapped_inst eq $inst && [[$inst getMaster] getName] ne $first} {
        $inst swapMaster [$db findMaster $first]
        incr restored
      }
    }
  }
}
puts "slvt swap: [slvt_count] SLVT of $standard_cells cells (budget $budget), $restored restored for hold"

check_placement -verbose
check_spares $stage_dir/spares.csv
report_stage slvt
save_stage
