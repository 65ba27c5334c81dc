read_db $::env(PREVIOUS_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set fault $::env(FAULT)

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set bank [lindex $macros 0]

# A fixed macro takes a new origin only while it is merely placed.
proc move_to {inst x y} {
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x $y
  $inst setPlacementStatus $status
}

switch -- $fault {
  macro_off_grid {
    # The kit's grid is one database unit, so the copy gets a coarser one.
    $tech setManufacturingGrid 4
    lassign [$bank getLocation] x y
    move_to $bank [expr {$x - $x % 4 + 1}] $y
  }
  macro_off_track {
    lassign [$bank getLocation] x y
    move_to $bank $x [expr {$y + 1}]
  }
  macro_overlap {
    set other [lindex $macros 1]
    lassign [$other getLocation] x y
    move_to $bank $x [expr {$y + 1000}]
  }
  macro_outside {
    set core [$block getCoreArea]
    lassign [$bank getLocation] x y
    move_to $bank [expr {[$core xMin] - 540}] $y
  }
  macro_unplaced {
    $bank setPlacementStatus UNPLACED
  }
  supply_pin {
    # The first standard cell loses its power pin
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock] && [$inst findITerm VDD] ne "NULL"} {
        [$inst findITerm VDD] disconnect
        puts "fault: [$inst getName]/VDD disconnected"
        break
      }
    }
  }
  supply_split {
    # The vias from one M2 rail of VDD up to M3 go, so that row's rails are
    # left on their own.
    set rails {}
    foreach wire [[$block findNet VDD] getSWires] {
      foreach box [$wire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M2"} {
          lappend rails [list [$box yMin] [$box yMax]]
        }
      }
    }
    set rails [lsort -unique -integer -index 0 $rails]
    lassign [lindex $rails [expr {[llength $rails] / 2}]] low high
    set removed 0
    foreach wire [[$block findNet VDD] getSWires] {
      foreach box [$wire getWires] {
        if {[$box isVia] && [$box getTechVia] eq "NULL" && [string match VIA23* [[$box getBlockVia] getName]]
            && [$box yMax] > $low && [$box yMin] < $high} {
          odb::dbSBox_destroy $box
          incr removed
        }
      }
    }
    puts "fault: $removed vias removed from the VDD rail at [ord::dbu_to_microns $low] um"
  }
  clock_open -
  clock_tied {
    # The first scan flop loses its clock, left open or tied low like a
    # spare flop's
    foreach inst [$block getInsts] {
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        break
      }
    }
    set clock [$inst findITerm CLK]
    $clock disconnect
    if {$fault eq "clock_tied"} {
      set tie_net [$block findNet spare_c00_tie_lo]
      if {$tie_net eq "NULL"} {
        error "no spare tie net to tie a clock to"
      }
      # The tie net is dont_touch, which refuses a new pin.
      $tie_net setDoNotTouch 0
      $clock connect $tie_net
      $tie_net setDoNotTouch 1
    }
    puts "fault: [$inst getName]/CLK [expr {$fault eq "clock_tied" ? "tied low" : "disconnected"}]"
  }
  spare_resized {
    set inst [$block findInst spare_c00_nand2_0]
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster NAND2x2_ASAP7_75t_R]
    $inst setDoNotTouch 1
    puts "fault: [$inst getName] resized"
  }
  default {
    error "unknown fault $fault"
  }
}

puts "fault: $fault"
write_db $::env(OUTPUT_DB)
