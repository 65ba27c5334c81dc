source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/report.tcl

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

# CLOCK FIGURES
set out [open $stage_dir/clocks_$view.rpt w]
foreach clock {clk ring_clk} {
  puts $out "$clock mean register arrival (ps): [format %.1f [mean_clock_arrival $clock]]"
}
puts $out "clock pin slew (ps): [format %.1f [clock_pin_slew]]"
close $out
report_clock_latency -digits 1 >> $stage_dir/clocks_$view.rpt

# LAYOUT VIEW
# The abstract covers M7 whole, but the chip must see its reserved tracks
# free, so the M7 obstruction is cut into pieces between them. Each piece
# stops one spacing short of a reserved track's wire.
if {$view eq "ss"} {
  set lef $stage_dir/$design.lef
  write_abstract_lef -bloat_occupied_layers $lef

  set block [ord::get_db_block]
  set m7 [[ord::get_db_tech] findLayer M7]
  set clear [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
  set tracks {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend tracks [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set tracks [lsort -integer -unique $tracks]
  if {![llength $tracks]} {
    error "abstract: no reserved M7 track in the layout"
  }

  set die [$block getDieArea]
  set pieces {}
  set left [$die xMin]
  foreach x $tracks {
    lappend pieces [list $left [expr {$x - $clear}]]
    set left [expr {$x + $clear}]
  }
  lappend pieces [list $left [$die xMax]]
  set rects ""
  foreach piece $pieces {
    lassign $piece x0 x1
    if {$x1 > $x0} {
      append rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [ord::dbu_to_microns $x0] \
        [ord::dbu_to_microns [$die yMin]] [ord::dbu_to_microns $x1] [ord::dbu_to_microns [$die yMax]]]
    }
  }

  set file [open $lef]
  set text [read $file]
  close $file
  if {![regsub {(    LAYER M7 ;\n)     RECT [^\n]*\n} $text "\\1$rects" text]} {
    error "abstract: no M7 obstruction in $lef"
  }
  set file [open $lef w]
  puts -nonewline $file $text
  close $file
  puts "abstract: M7 obstruction cut at [llength $tracks] reserved tracks"
}
