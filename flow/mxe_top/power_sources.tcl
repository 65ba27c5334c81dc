# BUMP POINTS
# The chip feeds the block from its micro-bumps, VDD and VSS alternating in
# x every half BUMP_PITCH and each rail every BUMP_PITCH in y. A bump's pad,
# BUMP_PAD square, lands on every M9 strap of its rail under it, so each bump
# gives points along those straps, one every 1.08 um. Those points are the
# top's supply sources for its drop analysis.
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set pitch [ord::microns_to_dbu $::env(BUMP_PITCH)]
set pad [ord::microns_to_dbu $::env(BUMP_PAD)]
set spacing [ord::microns_to_dbu 1.08]
set core [$block getCoreArea]

proc m9_straps {net} {
  set straps {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$wire xMin] + [$wire xMax]) / 2}] [$wire yMin] [$wire yMax]]
      }
    }
  }
  return [lsort -integer -unique -index 0 $straps]
}

set out [open $::env(SOURCES) w]
puts $out "# Written by flow/mxe_top/power_sources.tcl from the top's floorplan: points of each"
puts $out "# supply net on its M9 straps under bump pads $::env(BUMP_PAD) um square, the bumps of a rail"
puts $out "# $::env(BUMP_PITCH) um apart, VDD and VSS alternating every half of that in x (um)."
puts $out "\[power\]"
set phase 0
foreach name {VDD VSS} {
  set straps [m9_straps [$block findNet $name]]
  if {![llength $straps]} {
    error "sources: no M9 strap of $name"
  }
  set points {}
  set bumps 0
  for {set bump_x [expr {[$core xMin] + $pitch / 4 + $phase}]} {$bump_x < [$core xMax]} {incr bump_x $pitch} {
    for {set bump_y [expr {[$core yMin] + $pitch / 2}]} {$bump_y < [$core yMax]} {incr bump_y $pitch} {
      incr bumps
      foreach strap $straps {
        lassign $strap x low high
        if {abs($x - $bump_x) > $pad / 2} {
          continue
        }
        for {set y [expr {$bump_y - $pad / 2}]} {$y <= $bump_y + $pad / 2} {incr y $spacing} {
          if {$y > $low && $y < $high} {
            lappend points [list $x $y]
          }
        }
      }
    }
  }
  if {![llength $points]} {
    error "sources: no bump pad of $name lands on an M9 strap"
  }
  set phase [expr {$pitch / 2}]
  puts "sources: $name $bumps bumps, [llength $points] points on [llength $straps] M9 straps"
  puts $out "sources.$name = \["
  foreach point $points {
    lassign $point x y
    puts $out [format {  ["M9", %.3f, %.3f],} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts $out "\]"
}
close $out
