source $::env(FLOW_DIR)/common/stage.tcl
source $::env(FLOW_DIR)/common/scan.tcl

open_netlist
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]

# OUTLINE
# Four partitions a row, two rows, joined by plain channels. The die is
# twice as wide as it is high; what the rows leave of the height goes to the
# north strip (input, column and checksum registers, sequencer) and the
# south strip (drain), in the ratio of their logic.
set part_master [$db findMaster mxe_part]
set part_width [micron [$part_master getWidth]]
set part_height [micron [$part_master getHeight]]
set margin 2.16

# The column step is a whole number of 1.92 um, so that ten M7 feed line
# pitches of three-track multiples fill it and each channel holds a pair of
# feed lines, the same for every column. The row origin is on the 2.16 um
# grid, where the partition's pins meet the top's M4 and M5 tracks.
set channel_x 8.0
while {fmod($part_width + $channel_x + 1e-6, 1.92) > 2e-6} {
  set channel_x [expr {$channel_x + 0.001}]
}
set channel_y 4.32
while {fmod($part_height + $channel_y + 1e-6, 10.8) > 2e-6} {
  set channel_y [expr {$channel_y + 2.16}]
}
if {$channel_x > 12.0 || $channel_y > 12.0} {
  error "floorplan: channels of $channel_x and $channel_y um are wider than 12 um"
}

proc outline {channel_x} {
  global part_width part_height channel_y margin core_width core_height north_strip
  set core_width [expr {ceil((4 * $part_width + 3 * $channel_x) / 0.054 - 1e-6) * 0.054}]
  set core_height [expr {ceil(($core_width + 2 * $margin) / 2.0 / 2.16) * 2.16 - 2 * $margin}]
  set strips [expr {$core_height - 2 * $part_height - $channel_y}]
  set north_strip [expr {round(0.6 * $strips / 2.16) * 2.16}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
  source $::env(KIT_DIR)/openRoad/make_tracks.tcl
}

proc column_x {column channel_x} {
  global margin part_width
  return [expr {round(($margin + $column * ($part_width + $channel_x)) * 1000) / 1000.0}]
}

outline $channel_x
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, channels [format %.3f $channel_x] and [format %.3f $channel_y] um, north strip $north_strip um"

# PARTITIONS
# u_part0..3 form the north row, west to east, and u_part4..7 the south
# row, all R0.
set north_y [expr {$margin + $core_height - $north_strip - $part_height}]
set south_y [expr {$north_y - $channel_y - $part_height}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mxe_part"} {
    continue
  }
  if {![regexp {u_part([0-7])$} [$inst getName] -> index]} {
    error "floorplan: unexpected partition [$inst getName]"
  }
  set column [expr {$index % 4}]
  set x [column_x $column $channel_x]
  set y [expr {$index < 4 ? $north_y : $south_y}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
}

# CHANNELS
# The channels stay plain: their rows are removed, the rows between the two
# partition rows here, and those between columns by the taps' halo.
set channel_bottom [dbu [expr {$south_y + $part_height}]]
set channel_top [dbu $north_y]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $channel_bottom && [$box yMax] <= $channel_top} {
    odb::dbRow_destroy $row
  }
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x [expr {$channel_x + 0.1}] -halo_width_y 1.08

# SCAN FLOPS
swap_to_scan_flops scan_en
read_sdc $::env(SDC)

# PINS AND GRID
# The chip keeps every third M7 track, counted from the third track of the
# die, for its own wiring over the block.
set reserved_phase 2
source $::env(FLOW_DIR)/mxe_top/pins.tcl
source $::env(FLOW_DIR)/mxe_top/pdn.tcl

# RESERVED M7 TRACKS
# The reserved tracks are blocked over the whole die. The blockages go in
# after the grid, whose via checks would otherwise drop the feed lines
# beside them.
set m7 [$tech findLayer M7]
set grid [$block findTrackGrid $m7]
lassign [$grid getGridPatternX 0] origin count step
set half [expr {[$m7 getWidth] / 2}]
set die [$block getDieArea]
set reserved 0
for {set i $reserved_phase} {$i < $count} {incr i 3} {
  set x [expr {$origin + $i * $step}]
  odb::dbObstruction_create $block $m7 [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]
  incr reserved
}
puts "floorplan: $reserved M7 tracks reserved"

set_routing_layers -signal M2-M7 -clock M2-M7

save_stage
