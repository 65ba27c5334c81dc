# FEED POINTS
# The top joins each partition's M6 straps from its M7 feed lines, by a via
# at each crossing of a line and a strap of the same net. Those vias, in
# partition coordinates, are the partition's supply sources for its own
# drop analysis. Every partition must see the same points.
read_db $::env(TOP_DB)
set block [ord::get_db_block]

proc cut_layers {wire} {
  set via [$wire getBlockVia]
  if {$via eq "NULL"} {
    set via [$wire getTechVia]
  }
  return "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]"
}

proc feed_points {inst net} {
  set box [$inst getBBox]
  set points {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] || [cut_layers $wire] ne "M6-M7"} {
        continue
      }
      set x [expr {([$wire xMin] + [$wire xMax]) / 2}]
      set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        lappend points [list [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]]
      }
    }
  }
  return [lsort -integer -index 0 [lsort -integer -index 1 $points]]
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mxe_part"} {
    if {[$inst getOrient] ne "R0"} {
      error "sources: [$inst getName] is not placed R0"
    }
    lappend partitions $inst
  }
}
if {![llength $partitions]} {
  error "sources: no partition in $::env(TOP_DB)"
}

set out [open $::env(SOURCES) w]
puts $out "# Written by flow/mxe_part/power_sources.tcl from the top's floorplan: the M6 to M7"
puts $out "# vias of each supply net over a partition, in partition coordinates (um)."
puts $out "\[power\]"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set points [feed_points [lindex $partitions 0] $net]
  foreach inst [lrange $partitions 1 end] {
    if {[feed_points $inst $net] ne $points} {
      error "sources: [$inst getName] has other $name feed points than [[lindex $partitions 0] getName]"
    }
  }
  if {![llength $points]} {
    error "sources: no $name feed point over the partitions"
  }

  set lines {}
  foreach point $points {
    lappend lines [lindex $point 0]
  }
  set lines [lsort -integer -unique $lines]
  set widest 0
  for {set i 1} {$i < [llength $lines]} {incr i} {
    set widest [expr {max($widest, [lindex $lines $i] - [lindex $lines $i-1])}]
  }
  puts "sources: $name [llength $points] points on [llength $lines] feed lines, at most [ord::dbu_to_microns $widest] um apart"

  puts $out "sources.$name = \["
  foreach point $points {
    lassign $point x y
    puts $out [format {  ["M6", %.3f, %.3f],} [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  puts $out "\]"
}
close $out
