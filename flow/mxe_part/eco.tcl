source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/report.tcl

set ::clock_tree_built 1
open_stage
set block [ord::get_db_block]

# Names as the netlist writes them, with or without escaped brackets
proc find_inst {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set inst [$block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "eco: no instance $name"
}

proc find_net {name} {
  global block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set net [$block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  set net [odb::dbNet_create $block $name]
  lappend ::eco_new_nets $name
  return $net
}

# A spare's tie net is kept from the repairs, so it is opened for the move
# and kept again after it.
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set kept 0
  if {$old ne "NULL"} {
    dict set ::eco_touched [$old getName] 1
    set kept [$old isDoNotTouch]
    $old setDoNotTouch 0
  }
  $iterm disconnect
  $iterm connect $net
  if {$kept} {
    $old setDoNotTouch 1
  }
  dict set ::eco_touched [$net getName] 1
}

# SPARE GATES
# A spare keeps its place and size; only its pins move from the tie net to
# the function.
proc eco_gate {spare master output net args} {
  set inst [find_inst $spare]
  if {[[$inst getMaster] getName] ne $master || [$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "FIXED"} {
    error "eco: $spare is not a fixed $master"
  }
  $inst setDoNotTouch 0
  reconnect $inst $output [find_net $net]
  foreach {pin source} $args {
    reconnect $inst $pin [find_net $source]
  }
  $inst setDoNotTouch 1
  lappend ::eco_spares $spare
}

proc eco_move {name pin old new} {
  set inst [find_inst $name]
  set current [[$inst findITerm $pin] getNet]
  if {[$current getName] ne [[find_net $old] getName]} {
    error "eco: $name/$pin is on [$current getName], not $old"
  }
  reconnect $inst $pin [find_net $new]
}

set ::eco_touched [dict create]
set ::eco_new_nets {}
set ::eco_spares {}
set cells_before [llength [$block getInsts]]
source $::env(EDIT)

if {[llength [$block getInsts]] != $cells_before} {
  error "eco: the edit changed the cell count"
}
set out [open $stage_dir/touched_nets.txt w]
foreach net [lsort [dict keys $::eco_touched]] {
  puts $out $net
}
close $out
puts "eco: [llength $::eco_spares] spares wired, [dict size $::eco_touched] nets touched, [llength $::eco_new_nets] new"

report_stage edit
save_stage
