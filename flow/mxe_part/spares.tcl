# SPARE CLUSTERS
# Two clusters at the ring node's registers, and the rest in a grid over
# the lane array between the bank columns. The grid's cells lie clear of
# the macros' keep-out, the checksum macro's included.
check_spare_masters

# About 1% of the final placed cells. Repair, the tree and hold buffers add
# about a fifth to the cells of the first placement (21,853 to 26,632 in
# release 1.1), so the share is taken as 1.2% of those.
set spare_share 0.012

set halo 2.16  ;# the floorplan's keep-out around each macro
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west [$core xMin]
set east [$core xMax]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] ne "fakeram7_128x64"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $middle} {
    set west [expr {max($west, [$box xMax])}]
  } else {
    set east [expr {min($east, [$box xMin])}]
  }
}
set grid_box [list [expr {[micron $west] + $halo}] [micron [$core yMin]] [expr {[micron $east] - $halo}] [micron [$core yMax]]]

set clusters [spare_cluster_count]
set node [register_centroid u_node.]
spare_row_space $halo

set lines {}
set index 0
foreach centre [list $node $node] {
  lappend lines {*}[place_spare_cluster $index node {*}$centre]
  incr index
}
foreach centre [spare_grid [expr {$clusters - 2}] {*}$grid_box] {
  lappend lines {*}[place_spare_cluster $index grid {*}$centre]
  incr index
}
finish_spares $lines
