# SPARE CELLS
# The cells of one cluster, west to east: kind, master and count. Each
# cluster also gets its own TIELO, which holds every spare input low.
set spare_kinds {
  inv   INVx2_ASAP7_75t_R    2
  nand2 NAND2x1_ASAP7_75t_R  2
  nor2  NOR2x1_ASAP7_75t_R   2
  and2  AND2x2_ASAP7_75t_R   1
  or2   OR2x2_ASAP7_75t_R    1
  ao22  AO22x1_ASAP7_75t_R   1
  oa22  OA22x2_ASAP7_75t_R   1
  xor2  XOR2x1_ASAP7_75t_R   1
  buf   BUFx2_ASAP7_75t_R    1
  dff   DFFHQNx1_ASAP7_75t_R 2
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_rows_per_cluster 2

proc spares_per_cluster {} {
  set count 0
  foreach {kind master number} $::spare_kinds {
    incr count $number
  }
  return $count
}

# The spare masters must be in the kit and free to use.
proc check_spare_masters {} {
  set db [ord::get_db]
  foreach {kind master number} [concat $::spare_kinds [list tielo $::spare_tie 1]] {
    if {[$db findMaster $master] eq "NULL"} {
      error "spares: no master $master in the kit"
    }
    foreach pattern $::env(DONT_USE) {
      if {[string match $pattern $master]} {
        error "spares: $master is on the dont-use list ($pattern)"
      }
    }
  }
}

# Clusters for the level's share of the cells placed so far, macros and
# taps left out
proc spare_cluster_count {} {
  set cells 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
      incr cells
    }
  }
  set clusters [expr {int(ceil($::spare_share * $cells / [spares_per_cluster]))}]
  puts "spares: $cells cells placed, $clusters clusters of [spares_per_cluster] spares"
  return $clusters
}

# Centroid in microns of the registers whose names start with prefix
proc register_centroid {prefix} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $prefix* [$inst getName]] || ![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    error "spares: no registers named $prefix*"
  }
  puts "spares: $count registers named $prefix*"
  return [list [micron [expr {round($sum_x / $count)}]] [micron [expr {round($sum_y / $count)}]]]
}

# Centres in microns of count clusters spread evenly over a box, in
# about square cells of the box, south to north and west to east
proc spare_grid {count x0 y0 x1 y1} {
  set width [expr {$x1 - $x0}]
  set height [expr {$y1 - $y0}]
  set columns [expr {min($count, max(1, round(sqrt($count * $width / $height))))}]
  set rows [expr {int(ceil(double($count) / $columns))}]
  set centres {}
  for {set row 0} {$row < $rows} {incr row} {
    set in_row [expr {min($columns, $count - $row * $columns)}]
    for {set column 0} {$column < $in_row} {incr column} {
      lappend centres [list [expr {$x0 + ($column + 0.5) * $width / $in_row}] [expr {$y0 + ($row + 0.5) * $height / $rows}]]
    }
  }
  return $centres
}

# FREE ROW SPACE
# Rows and the x spans taken in them, by the rows' lower edge: fixed cells,
# macros with their keep-out and the clusters placed so far. Cells of the
# first placement are still free to move and do not count.
proc spare_row_space {halo} {
  global spare_rows spare_taken
  set block [ord::get_db_block]
  set margin [dbu $halo]
  set spare_rows [dict create]
  set spare_taken [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    # Windows are put on the sites counted from x = 0
    if {[$box xMin] % [[$row getSite] getWidth] != 0} {
      error "spares: row [$row getName] starts off the site grid"
    }
    dict lappend spare_rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth]]
  }
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set grow [expr {[[$inst getMaster] isBlock] ? $margin : 0}]
    set x0 [expr {[$box xMin] - $grow}]
    set x1 [expr {[$box xMax] + $grow}]
    set y0 [expr {[$box yMin] - $grow}]
    set y1 [expr {[$box yMax] + $grow}]
    dict for {y rows} $spare_rows {
      if {$y < $y1 && [lindex $rows 0 2] > $y0} {
        dict lappend spare_taken $y [list $x0 $x1]
      }
    }
  }
}

# Free spans at the row height y, as {x0 x1 site orient}
proc spare_free_spans {y} {
  global spare_rows spare_taken
  set spans {}
  if {![dict exists $spare_rows $y]} {
    return {}
  }
  set taken [expr {[dict exists $spare_taken $y] ? [lsort -integer -index 0 [dict get $spare_taken $y]] : {}}]
  foreach row [dict get $spare_rows $y] {
    lassign $row x0 x1 top orient site
    set start $x0
    foreach box $taken {
      lassign $box t0 t1
      if {$t1 <= $start || $t0 >= $x1} {
        continue
      }
      if {$t0 > $start} {
        lappend spans [list $start $t0 $site $orient]
      }
      set start [expr {max($start, $t1)}]
    }
    if {$start < $x1} {
      lappend spans [list $start $x1 $site $orient]
    }
  }
  return $spans
}

# Nearest free window to the target centre (microns), spare_rows_per_cluster
# rows high and width wide. Returns its left edge and the lower edge and
# orientation of each of its rows.
proc spare_window {x y width} {
  global spare_rows spare_rows_per_cluster
  set target_x [dbu $x]
  set target_y [dbu $y]
  set heights [lsort -integer [dict keys $spare_rows]]
  set best {}
  set best_distance {}
  for {set i 0} {$i + $spare_rows_per_cluster <= [llength $heights]} {incr i} {
    set levels [lrange $heights $i [expr {$i + $spare_rows_per_cluster - 1}]]
    set bottom [lindex $levels 0]
    set row_height [expr {[lindex [dict get $spare_rows $bottom] 0 2] - $bottom}]
    if {[lindex $levels end] - $bottom != ($spare_rows_per_cluster - 1) * $row_height} {
      continue
    }
    set centre_y [expr {$bottom + $spare_rows_per_cluster * $row_height / 2.0}]
    if {$best_distance ne "" && abs($centre_y - $target_y) >= $best_distance} {
      continue
    }

    # Spans free in every row of the window
    set spans [spare_free_spans $bottom]
    foreach level [lrange $levels 1 end] {
      set common {}
      foreach span $spans {
        lassign $span a0 a1 site orient
        foreach other [spare_free_spans $level] {
          lassign $other b0 b1
          if {max($a0, $b0) < min($a1, $b1)} {
            lappend common [list [expr {max($a0, $b0)}] [expr {min($a1, $b1)}] $site $orient]
          }
        }
      }
      set spans $common
    }

    foreach span $spans {
      lassign $span x0 x1 site
      set low [expr {$x0 + (($site - $x0 % $site) % $site)}]
      set high [expr {$x1 - $width}]
      set high [expr {$high - ($high % $site)}]
      if {$high < $low} {
        continue
      }
      set left [expr {$target_x - $width / 2}]
      set left [expr {$left - ($left % $site)}]
      set left [expr {min(max($left, $low), $high)}]
      set distance [expr {hypot($left + $width / 2.0 - $target_x, $centre_y - $target_y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best [list $left $levels]
      }
    }
  }
  if {$best eq ""} {
    error "spares: no free window of [micron $width] um near ($x, $y)"
  }
  lassign $best left levels
  set rows {}
  foreach level $levels {
    lappend rows [list $level [lindex [dict get $spare_rows $level] 0 3]]
  }
  return [list $left $rows]
}

# One cluster at the nearest free window to (x, y) in microns, fixed and
# tied low. Returns its lines of the spare map.
proc place_spare_cluster {index role x y} {
  global spare_kinds spare_tie spare_rows_per_cluster spare_taken
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix [format spare_c%02d $index]

  set cells {}
  foreach {kind master number} $spare_kinds {
    for {set i 0} {$i < $number} {incr i} {
      lappend cells ${prefix}_${kind}_$i $master
    }
  }
  lappend cells ${prefix}_tielo $spare_tie

  # The narrowest window whose rows, filled in turn, take every cell
  set widths {}
  foreach {name master} $cells {
    lappend widths [[$db findMaster $master] getWidth]
  }
  set site [[[lindex [$block getRows] 0] getSite] getWidth]
  set width [expr {[tcl::mathop::+ {*}$widths] / $spare_rows_per_cluster}]
  set width [expr {$width - $width % $site}]
  while 1 {
    set rows_used 1
    set used 0
    foreach cell_width $widths {
      if {$used > 0 && $used + $cell_width > $width} {
        incr rows_used
        set used 0
      }
      incr used $cell_width
    }
    if {$rows_used <= $spare_rows_per_cluster} {
      break
    }
    incr width $site
  }
  lassign [spare_window $x $y $width] window_x rows

  set level 0
  set used 0
  set lines {}
  foreach {name master} $cells {
    set cell_master [$db findMaster $master]
    set cell_width [$cell_master getWidth]
    if {$used > 0 && $used + $cell_width > $width} {
      incr level
      set used 0
    }
    lassign [lindex $rows $level] row_y orient
    set inst [odb::dbInst_create $block $cell_master $name]
    $inst setOrient $orient
    $inst setLocation [expr {$window_x + $used}] $row_y
    $inst setPlacementStatus FIRM
    lappend lines [list $name $master $index [micron [expr {$window_x + $used}]] [micron $row_y] $role]
    incr used $cell_width
  }
  foreach row $rows {
    dict lappend spare_taken [lindex $row 0] [list $window_x [expr {$window_x + $width}]]
  }

  # TIE
  set tie_net [odb::dbNet_create $block ${prefix}_tie_lo]
  [[$block findInst ${prefix}_tielo] findITerm L] connect $tie_net
  foreach {name master} $cells {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
  }
  return $lines
}

# Every spare and tie net is kept from resizing, buffering and removal. A
# dont-touch register can stop the tree builder (ODB-0370), but the spare
# flops' clocks are tied, so the tree never reaches them.
proc keep_spares {} {
  set_dont_touch [get_cells spare_*]
  set_dont_touch [get_nets spare_*_tie_lo]
}

proc write_spare_map {file lines} {
  set out [open $file w]
  puts $out "instance,master,cluster,x_um,y_um,role"
  foreach line $lines {
    puts $out [join $line ,]
  }
  close $out
}

# SPARE CHECK
# Each spare of the map still stands where it was put, with its master,
# fixed, every input on its cluster's tie net and no output wired. Returns
# the problems found.
proc spare_problems {map} {
  set block [ord::get_db_block]
  set problems {}
  if {[catch {open $map} in]} {
    return [list 0 [list "no spare map $map"]]
  }
  gets $in header
  set listed {}
  set clusters {}
  while {[gets $in line] >= 0} {
    lassign [split $line ,] name master cluster x y role
    lappend listed $name
    lappend clusters $cluster
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      lappend problems "$name is gone"
      continue
    }
    if {[[$inst getMaster] getName] ne $master} {
      lappend problems "$name is now [[$inst getMaster] getName], not $master"
    }
    lassign [$inst getLocation] at_x at_y
    if {$at_x != [dbu $x] || $at_y != [dbu $y]} {
      lappend problems "$name moved from ($x, $y) to ([micron $at_x], [micron $at_y])"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "$name is [$inst getPlacementStatus]"
    }
    if {[string match DFF* $master] && [sta::is_clock [get_pins $name/CLK]]} {
      lappend problems "$name/CLK is on a clock"
    }
    set tie_net [format spare_c%02d_tie_lo $cluster]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {$net eq "NULL" || [$net getName] ne $tie_net} {
          lappend problems "$name/$pin is on [expr {$net eq "NULL" ? "no net" : [$net getName]}], not $tie_net"
        }
      } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
        if {[string match TIE* $master]} {
          if {[$net getName] ne $tie_net} {
            lappend problems "$name/$pin drives [$net getName], not $tie_net"
          }
        } else {
          lappend problems "$name/$pin drives [$net getName]"
        }
      }
    }
  }
  close $in
  foreach cluster [lsort -unique $clusters] {
    set tie_net [format spare_c%02d_tie_lo $cluster]
    set net [$block findNet $tie_net]
    if {$net eq "NULL"} {
      lappend problems "no net $tie_net"
      continue
    }
    foreach iterm [$net getITerms] {
      if {![string match [format spare_c%02d_* $cluster] [[$iterm getInst] getName]]} {
        lappend problems "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] is on $tie_net"
      }
    }
  }
  if {![llength $listed]} {
    lappend problems "the spare map $map lists no cells"
  }
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [lsearch -exact $listed [$inst getName]] < 0} {
      lappend problems "[$inst getName] is not in the map"
    }
  }
  return [list [llength $listed] $problems]
}

# A stage's check against the map of the stage before, which it then
# passes on
proc check_spares {map} {
  global stage_dir
  lassign [spare_problems $map] count problems
  foreach problem [lrange $problems 0 19] {
    puts "spares: $problem"
  }
  if {[llength $problems]} {
    error "spares: [llength $problems] problems against $map"
  }
  if {[file normalize $map] ne [file normalize $stage_dir/spares.csv]} {
    file copy -force $map $stage_dir/spares.csv
  }
  puts "spares: $count spare cells unchanged, inputs tied, outputs open, no flop on a clock"
}

# The clusters' map, supplies and protection, once all are placed
proc finish_spares {lines} {
  global stage_dir
  global_connect
  keep_spares
  write_spare_map $stage_dir/spares.csv $lines
  set clusters [dict create]
  foreach line $lines {
    lassign $line name master cluster x y role
    if {![dict exists $clusters $cluster]} {
      dict set clusters $cluster [list $x $y $role]
      puts [format "spares: cluster %02d (%s) at (%.3f, %.3f) um" $cluster $role $x $y]
    }
  }
  puts "spares: [llength $lines] cells in [dict size $clusters] clusters, map in $stage_dir/spares.csv"
}
