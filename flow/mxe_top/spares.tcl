# SPARE CLUSTERS
# Two clusters at the top ring node's registers, and the rest in the north
# and south strips in proportion to their row area. The channels between
# the partitions have no rows, so no cluster goes there.
check_spare_masters

# About 1% of the final placed cells. Port buffers, repair, the tree and hold
# buffers take the top from 12,592 cells at the first placement to 23,338
# (release 1.1), so the share is taken as 1.85% of those.
set spare_share 0.0185

set halo 1.08  ;# the taps' keep-out above and below the partitions
set block [ord::get_db_block]
set core [$block getCoreArea]
set partitions_south [$core yMax]
set partitions_north [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set partitions_south [expr {min($partitions_south, [$box yMin])}]
    set partitions_north [expr {max($partitions_north, [$box yMax])}]
  }
}

# Row area of each strip
set north_area 0
set south_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr {double([$box dx]) * [$box dy]}]
  if {[$box yMin] >= $partitions_north} {
    set north_area [expr {$north_area + $area}]
  } elseif {[$box yMax] <= $partitions_south} {
    set south_area [expr {$south_area + $area}]
  }
}
if {$north_area == 0 || $south_area == 0} {
  error "spares: a strip has no rows"
}

set clusters [spare_cluster_count]
# The ring node's clusters stand at one fixed centre in both speed grades:
# the centroid of the 76 u_node registers at the 1.0 GHz grade's first
# placement (R21's build). Each grade's own first placement puts those
# registers a few microns apart, and both grades share their spare clusters.
set node {58.839 242.275}
spare_row_space $halo

set strip_clusters [expr {$clusters - 2}]
set north_clusters [expr {round($strip_clusters * $north_area / ($north_area + $south_area))}]
set south_clusters [expr {$strip_clusters - $north_clusters}]
set north_box [list [micron [$core xMin]] [expr {[micron $partitions_north] + $halo}] [micron [$core xMax]] [micron [$core yMax]]]
set south_box [list [micron [$core xMin]] [micron [$core yMin]] [micron [$core xMax]] [expr {[micron $partitions_south] - $halo}]]

set lines {}
set index 0
foreach centre [list $node $node] {
  lappend lines {*}[place_spare_cluster $index node {*}$centre]
  incr index
}
foreach centre [concat [spare_grid $north_clusters {*}$north_box] [spare_grid $south_clusters {*}$south_box]] {
  lappend lines {*}[place_spare_cluster $index grid {*}$centre]
  incr index
}
finish_spares $lines
