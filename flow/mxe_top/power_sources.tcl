# BUMP POINTS
# The chip feeds the block from its micro-bumps, one bump of each rail on
# every second M9 strap of that rail and every BUMP_PITCH along it. A bump's
# pad (BUMP_PAD long) lands on the strap over its length, so each bump gives
# points along the strap under its pad, one every 1.08 um. Those points are
# the top's supply sources for its drop analysis.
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
puts $out "# supply net under bump pads $::env(BUMP_PAD) um long on every second M9 strap of that net,"
puts $out "# $::env(BUMP_PITCH) um apart along it (um)."
puts $out "\[power\]"
foreach name {VDD VSS} {
  set straps [m9_straps [$block findNet $name]]
  if {[llength $straps] < 2} {
    error "sources: fewer than two M9 straps of $name"
  }
  set points {}
  foreach strap [lmap {even odd} $straps {set even}] {
    lassign $strap x low high
    for {set y [expr {$low + $pitch / 2}]} {$y < $high} {incr y $pitch} {
      for {set step [expr {-$pad / 2}]} {$step <= $pad / 2} {incr step $spacing} {
        if {$y + $step > $low && $y + $step < $high} {
          lappend points [list $x [expr {$y + $step}]]
        }
      }
    }
  }
  puts "sources: $name [llength $points] points on [expr {([llength $straps] + 1) / 2}] of [llength $straps] M9 straps"
  puts $out "sources.$name = \["
  foreach point $points {
    lassign $point x y
    puts $out [format {  ["M9", %.3f, %.3f],} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts $out "\]"
}
close $out
