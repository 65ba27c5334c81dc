source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/report.tcl
source $::env(FLOW_DIR)/common/views.tcl

# TIMING VIEW
# From the final database and its extracted wires, one corner a session,
# and from constraints without a port driving cell, as for the partition.
# The partitions are timed by their own views of the same corner.
set ::clock_tree_built 1
read_db $::env(PREVIOUS_DB)
read_kit_libs $corner
source $::env(KIT_DIR)/setRC.tcl
read_spef $::env(SPEF)
read_sdc $::env(SDC)

set view [string tolower $corner]
write_timing_model -library_name ${design}_$view -cell_name $design $stage_dir/${design}_$view.lib
label_liberty $stage_dir/${design}_$view.lib $corner

# CLOCK FIGURES
set out [open $stage_dir/clocks_$view.rpt w]
foreach clock {clk ring_clk} {
  puts $out "$clock mean register arrival (ps): [format %.1f [mean_clock_arrival $clock]]"
}
puts $out "clock pin slew (ps): [format %.1f [clock_pin_slew]]"
close $out
report_clock_latency -digits 1 >> $stage_dir/clocks_$view.rpt

# LAYOUT VIEW
# The chip routes over the block on every third M7 track and joins the
# supply on M8 and M9. The abstract covers M7 whole and gives the supply
# pins every layer of the grid, so the M7 obstruction is cut open along the
# reserved tracks, each kept one spacing clear of a wire on it, and the
# supply pins keep only their M8 and M9 shapes. The layers below stay
# obstructed.
if {$view eq "ss"} {
  set lef $stage_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # RESERVED TRACKS
  # Read back from the floorplan's M7 blockages, each of which must be one
  # track of the M7 grid wide, over the die's height, and which together
  # must be every third track of the grid.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set m7 [[ord::get_db_tech] findLayer M7]
  lassign [[$block findTrackGrid $m7] getGridPatternX 0] origin count step
  set width [$m7 getWidth]
  set tracks {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M7"} {
      continue
    }
    set offset [expr {([$box xMin] + [$box xMax]) / 2 - $origin}]
    if {$offset % $step || [$box dx] != $width || [$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} {
      error "abstract: M7 blockage at x [ord::dbu_to_microns [$box xMin]] um is not one whole track"
    }
    lappend tracks [expr {$offset / $step}]
  }
  set tracks [lsort -integer -unique $tracks]
  if {[llength $tracks] < 2} {
    error "abstract: no reserved M7 tracks in the layout"
  }
  set phase [expr {[lindex $tracks 0] % 3}]
  set every_third {}
  for {set index $phase} {$index < $count} {incr index 3} {
    lappend every_third $index
  }
  if {$tracks ne $every_third} {
    error "abstract: the [llength $tracks] M7 blockages are not every third track of the grid"
  }

  # M7 OBSTRUCTION
  set clear [expr {$width / 2 + [$m7 getSpacing]}]
  set rects {}
  set left [$die xMin]
  foreach index $tracks {
    set x [expr {$origin + $index * $step}]
    if {$x - $clear > $left} {
      lappend rects [list $left [expr {$x - $clear}]]
    }
    set left [expr {$x + $clear}]
  }
  if {[$die xMax] > $left} {
    lappend rects [list $left [$die xMax]]
  }
  set m7_lines {}
  foreach rect $rects {
    lassign $rect x0 x1
    lappend m7_lines [format "     RECT  %.3f %.3f %.3f %.3f ;" [ord::dbu_to_microns $x0] \
      [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns $x1] [ord::dbu_to_microns [$die yMax]]]
  }

  # REWRITE
  # Vias are kept in a supply pin only when all their layers are M8, V8
  # and M9.
  set supply_layers {M8 V8 M9}
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set out {}
  set via ""
  set upper_vias {}
  set section ""
  set layer ""
  set kept {}
  foreach line $lines {
    if {[regexp {^VIA (\S+)\s*$} $line -> name]} {
      set via $name
      set via_layers {}
    } elseif {$via ne "" && [regexp {^\s+LAYERS? (.*);} $line -> names]} {
      lappend via_layers {*}$names
    } elseif {$via ne "" && [regexp "^END $via\\s*\$" $line]} {
      set others [lmap name $via_layers {if {$name in $supply_layers} continue; set name}]
      if {[llength $via_layers] && ![llength $others]} {
        lappend upper_vias $via
      }
      set via ""
    } elseif {[regexp {^  PIN (\S+)} $line -> name]} {
      set section [expr {$name in {VDD VSS} ? "supply" : "pin"}]
      set layer ""
    } elseif {[regexp {^  OBS\s*$} $line]} {
      set section "obstruction"
      set layer ""
    } elseif {[regexp {^  END\M} $line]} {
      set section ""
    } elseif {$section eq "supply"} {
      if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        if {$layer ni $supply_layers} {
          continue
        }
        dict incr kept $layer
      } elseif {[regexp {^\s+(RECT|POLYGON)\M} $line]} {
        if {$layer ni $supply_layers} {
          continue
        }
      } elseif {[regexp {^\s+VIA \S+ \S+ (\S+) ;} $line -> name]} {
        if {$name ni $upper_vias} {
          continue
        }
      }
    } elseif {$section eq "obstruction"} {
      if {[regexp {^\s+LAYER (\S+) ;} $line -> layer]} {
        if {$layer eq "M7"} {
          lappend out $line {*}$m7_lines
          continue
        }
      } elseif {$layer eq "M7"} {
        continue
      }
    }
    lappend out $line
  }
  foreach layer {M8 M9} {
    if {![dict exists $kept $layer]} {
      error "abstract: the supply pins have no $layer shape"
    }
  }

  set file [open $lef w]
  puts -nonewline $file [join $out \n]
  close $file
  puts "abstract: M7 obstruction open on [llength $tracks] reserved tracks in [llength $rects] pieces, supply pins on M8 and M9"
}
