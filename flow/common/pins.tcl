# PIN PLACES
# Every signal pin is set here by place_pin, on a track of its layer at the
# die edge, and fixed. A run of pins takes every pitch-th track in the order
# given, centred on an anchor along the edge; a listed place must itself lie
# on a track. Nothing is left to place_pins, so the places depend on the
# floorplan alone and not on the netlist or the placement.

set pin_depth 0.084
set pin_corner_avoidance 2.16
set pin_used [dict create]

# Vertical pins on north and south edges, horizontal ones on west and east
proc pin_edge_axis {edge} {
  switch -- $edge {
    north - south { return x }
    west - east { return y }
    default { error "pins: unknown edge $edge" }
  }
}

# Origin, step and count of the layer's tracks along the edge, in dbu
proc pin_tracks {edge layer_name} {
  set block [ord::get_db_block]
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "pins: no layer $layer_name"
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "pins: $layer_name has no tracks"
  }
  if {[pin_edge_axis $edge] eq "x"} {
    if {[$grid getNumGridPatternsX] != 1} {
      error "pins: $layer_name has [$grid getNumGridPatternsX] x track patterns, one expected"
    }
    return [$grid getGridPatternX 0]
  }
  if {[$grid getNumGridPatternsY] != 1} {
    error "pins: $layer_name has [$grid getNumGridPatternsY] y track patterns, one expected"
  }
  return [$grid getGridPatternY 0]
}

# One pin on track index of its layer
proc pin_on_track {name edge layer_name index} {
  global pin_depth pin_corner_avoidance pin_used
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: no port $name"
  }
  if {[dict exists $pin_used $name]} {
    error "pins: $name placed twice"
  }
  lassign [pin_tracks $edge $layer_name] origin count step
  if {$index < 0 || $index >= $count} {
    error "pins: $name on track $index of $layer_name, which has $count"
  }
  set key "$edge $layer_name $index"
  if {[dict exists $pin_used $key]} {
    error "pins: $name and [dict get $pin_used $key] on one $layer_name track of the $edge edge"
  }
  dict set pin_used $key $name
  dict set pin_used $name $key

  set die [$block getDieArea]
  set along [micron [expr {$origin + $index * $step}]]
  if {[pin_edge_axis $edge] eq "x"} {
    set low [micron [$die xMin]]
    set high [micron [$die xMax]]
  } else {
    set low [micron [$die yMin]]
    set high [micron [$die yMax]]
  }
  if {$along < $low + $pin_corner_avoidance || $along > $high - $pin_corner_avoidance} {
    error "pins: $name at $along um lies within $pin_corner_avoidance um of a corner of the $edge edge"
  }

  set width [micron [[[[ord::get_db] getTech] findLayer $layer_name] getWidth]]
  set half [expr {$pin_depth / 2.0}]
  switch -- $edge {
    north {
      set location [list $along [expr {[micron [$die yMax]] - $half}]]
      set size [list $width $pin_depth]
    }
    south {
      set location [list $along [expr {[micron [$die yMin]] + $half}]]
      set size [list $width $pin_depth]
    }
    west {
      set location [list [expr {[micron [$die xMin]] + $half}] $along]
      set size [list $pin_depth $width]
    }
    east {
      set location [list [expr {[micron [$die xMax]] - $half}] $along]
      set size [list $pin_depth $width]
    }
  }
  place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
}

# A pin at a listed place (microns along the edge), which must be a track
proc pin_at {name edge layer_name along} {
  lassign [pin_tracks $edge $layer_name] origin count step
  set offset [expr {[dbu $along] - $origin}]
  if {$offset % $step != 0} {
    error "pins: $name at $along um is off the $layer_name tracks"
  }
  pin_on_track $name $edge $layer_name [expr {$offset / $step}]
}

# A run of pins in the order given, every pitch-th track, centred on the
# track nearest the anchor (microns along the edge). A name "-" keeps its
# track free.
proc pin_run {edge layer_name names anchor pitch} {
  lassign [pin_tracks $edge $layer_name] origin count step
  set centre [expr {int(round(([dbu $anchor] - $origin) / double($step)))}]
  set first [expr {$centre - ([llength $names] - 1) * $pitch / 2}]
  set index $first
  foreach name $names {
    if {$name ne "-"} {
      pin_on_track $name $edge $layer_name $index
    }
    incr index $pitch
  }
  return $first
}

# The same, from a given first track
proc pin_run_from {edge layer_name names first pitch} {
  set index $first
  foreach name $names {
    if {$name ne "-"} {
      pin_on_track $name $edge $layer_name $index
    }
    incr index $pitch
  }
}

proc pin_bus {name first count} {
  set bits {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Every signal port must have been given its place here
proc pins_all_placed {} {
  global pin_used
  set missing {}
  set placed 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $pin_used [$bterm getName]]} {
      lappend missing [$bterm getName]
    } else {
      incr placed
    }
  }
  if {[llength $missing]} {
    error "pins: [llength $missing] ports have no place, first [lindex $missing 0]"
  }
  puts "pins: $placed signal pins placed by script"
}
