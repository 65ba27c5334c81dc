source $::env(FLOW_DIR)/common/stage.tcl

set faults {}
proc fault {kind text} {
  lappend ::faults "$kind: $text"
  puts "gate fault $kind: $text"
}

# DATABASE AND CONSTRAINTS
# Every message of the timer while the SDC is read counts, since each one
# means a command that matched nothing or did nothing.
read_db $::env(PREVIOUS_DB)
read_kit_libs $corner
tee -variable sdc_messages [list read_sdc $::env(SDC)]
source $::env(KIT_DIR)/setRC.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

foreach line [split $sdc_messages \n] {
  if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\]} $line]} {
    fault constraints $line
  }
}

# The stages that read the same SDC before
set stage_logs [expr {[info exists ::env(STAGE_LOGS)] ? $::env(STAGE_LOGS) : ""}]
foreach log $stage_logs {
  set file [open $log]
  set number 0
  while {[gets $file line] >= 0} {
    incr number
    if {[regexp {\[(WARNING|ERROR) STA-[0-9]+\].*(not found|does nothing|no such)} $line]} {
      fault constraints "[file tail $log] line $number: $line"
    }
  }
  close $file
}

# UNCONSTRAINED ENDPOINTS
# Every warning is a fault, except that the spare flops' clock pins are
# tied low on purpose. An unclocked pin passes only if it is the CLK of a
# spare_* instance of a DFFHQN master; any other pin under that warning,
# or a count that does not match the pins listed, still fails.
proc spare_flop_clock {pin} {
  global block
  if {![regexp {^(.*)/CLK$} $pin -> name] || ![string match spare_* $name]} {
    return 0
  }
  set inst [$block findInst $name]
  return [expr {$inst ne "NULL" && [string match DFFHQN* [[$inst getMaster] getName]]}]
}

proc judge_setup_warning {warning pins} {
  if {$warning eq ""} {
    foreach pin $pins {
      puts "gate:   $pin"
    }
    return
  }
  if {![string match *unclocked* $warning]} {
    fault setup $warning
    foreach pin $pins {
      puts "gate:   $pin"
    }
    return
  }
  set spares 0
  set others {}
  foreach pin $pins {
    if {[spare_flop_clock $pin]} {
      incr spares
    } else {
      lappend others $pin
    }
  }
  if {![regexp {There (?:is|are) ([0-9]+) } $warning -> count] || $count != [llength $pins]} {
    fault setup "$warning, but [llength $pins] unclocked pins listed"
  }
  if {[llength $others]} {
    fault setup "[llength $others] unclocked pins outside the spare flops, first [lindex $others 0]"
  }
  puts "gate: $spares unclocked pins are spare flops' tied clocks"
}

tee -variable setup_messages {check_setup -verbose}
set warning ""
set pins {}
foreach line [split $setup_messages \n] {
  if {[string match Warning:* $line]} {
    judge_setup_warning $warning $pins
    set warning [string trim [string range $line 8 end]]
    set pins {}
  } elseif {[string trim $line] ne ""} {
    lappend pins [string trim $line]
  }
}
judge_setup_warning $warning $pins

# SPARE CELLS
# As placed, tied and with open outputs, against the place stage's map
source $::env(FLOW_DIR)/common/spares.tcl
if {![info exists ::env(SPARE_MAP)]} {
  fault spares "no spare map given"
} else {
  lassign [spare_problems $::env(SPARE_MAP)] count problems
  foreach problem $problems {
    fault spares $problem
  }
  puts "gate: $count spare cells in the map"
}

# MACROS
# Placed and fixed, inside the core, on the manufacturing grid, clear of each
# other, and with every signal pin centred on a routing track of its layer.
proc on_track {grid direction coordinate} {
  set count [expr {$direction eq "HORIZONTAL" ? [$grid getNumGridPatternsY] : [$grid getNumGridPatternsX]}]
  for {set index 0} {$index < $count} {incr index} {
    if {$direction eq "HORIZONTAL"} {
      lassign [$grid getGridPatternY $index] origin lines step
    } else {
      lassign [$grid getGridPatternX $index] origin lines step
    }
    set offset [expr {$coordinate - $origin}]
    if {$offset >= 0 && $offset % $step == 0 && $offset / $step < $lines} {
      return 1
    }
  }
  return 0
}

set manufacturing_grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
puts "gate: [llength $macros] macros, manufacturing grid [micron $manufacturing_grid] um"

foreach inst $macros {
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  if {$status ni {PLACED FIRM LOCKED}} {
    fault macro "$name is $status"
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault macro "$name at ([micron [$box xMin]], [micron [$box yMin]]) - ([micron [$box xMax]], [micron [$box yMax]]) lies outside the core"
  }
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $manufacturing_grid != 0} {
      fault macro "$name edge at [micron $value] um is off the manufacturing grid"
      break
    }
  }
  set off_track 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
      continue
    }
    set pin [$iterm getBBox]
    set direction [$layer getDirection]
    if {$direction eq "HORIZONTAL"} {
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    } else {
      set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    if {![on_track $grid $direction $centre]} {
      incr off_track
    }
  }
  if {$off_track > 0} {
    fault macro "$name has $off_track signal pins off the routing tracks"
  }
}

for {set first 0} {$first < [llength $macros]} {incr first} {
  set a [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set b [[lindex $macros $second] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fault macro "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
    }
  }
}

# SUPPLY PINS
# Power pins on VDD and ground pins on VSS, for cells and macros alike
set supply_nets {VDD VSS}
set wrong_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    set net [$iterm getNet]
    set actual [expr {$net eq "NULL" ? "nothing" : [$net getName]}]
    if {$actual ne $wanted} {
      incr wrong_pins
      if {$wrong_pins <= 20} {
        fault supply "[$inst getName]/[[$iterm getMTerm] getName] is on $actual, not $wanted"
      }
    }
  }
}
if {$wrong_pins > 20} {
  fault supply "[expr {$wrong_pins - 20}] more supply pins off their nets"
}

# SUPPLY GRID
foreach name $supply_nets {
  if {[$block findNet $name] eq "NULL"} {
    fault grid "no net $name"
    continue
  }
  if {[catch {check_power_grid -net $name -error_file $stage_dir/grid_$name.rpt}]} {
    fault grid "$name is not in one piece, see $stage_dir/grid_$name.rpt"
  }
}

# VERDICT
set summary [open $stage_dir/gate.rpt w]
foreach line $faults {
  puts $summary $line
}
close $summary
if {[llength $faults] > 0} {
  puts "gate: FAILED with [llength $faults] faults, listed in $stage_dir/gate.rpt"
  exit 1
}
puts "gate: passed"
