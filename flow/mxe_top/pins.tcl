source $::env(FLOW_DIR)/common/pins.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]

# OPERAND EDGE
# The north edge is release 1.2's: each pin at the place that its operand
# pin list gives, so that the top stays a drop-in at the operand edge. The
# list holds the B bytes above their columns and the A bytes, the stream's
# handshake, clk and rst_n at the middle.
set operand_list [expr {[info exists ::env(OPERAND_PINS)] ? $::env(OPERAND_PINS) : "doc/operand_pins.csv"}]
set file [open $operand_list]
set listed 0
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string match "#*" $line] || [string match "pin,*" $line]} {
    continue
  }
  set fields [split $line ","]
  if {[llength $fields] != 4} {
    error "pins: unreadable line in $operand_list: $line"
  }
  lassign $fields name along edge layer
  if {$edge ne "north"} {
    error "pins: $name listed on the $edge edge in $operand_list"
  }
  pin_at $name north $layer $along
  incr listed
}
close $file
puts "pins: $listed operand edge pins at their listed places"

# RESULT EDGE
# The drain leaves south, at the middle, every sixth track
set middle_x [micron [expr {([$die xMin] + [$die xMax]) / 2}]]
set south [concat res_ready res_valid res_last [pin_bus res_status 0 2] [pin_bus res_data 0 128]]
pin_run south M5 $south $middle_x 6

# RING
# West, at the mouth of the channel between the rows, where the ring enters
# u_part0's row and leaves u_part4's: the output, then ring reset and clock,
# then the input, south to north
set north_row [[[$block findInst u_part0] getBBox] yMin]
set south_row [[[$block findInst u_part4] getBBox] yMax]
set channel_y [micron [expr {($north_row + $south_row) / 2}]]
set west [concat ring_out_valid [pin_bus ring_out_data 0 8] ring_rst_n ring_clk ring_in_valid [pin_bus ring_in_data 0 8]]
pin_run west M4 $west $channel_y 5

# SCAN
# Scan pins face the strips, not the east column's partitions: a scan input
# that met u_part3 or u_part7 straight at the edge left no row for the hold
# buffers that its path into the partition needs. Inputs and enable in the
# north strip, outputs in the south one, every third track.
set north_strip [micron [expr {([[[$block findInst u_part0] getBBox] yMax] + [$core yMax]) / 2}]]
set south_strip [micron [expr {([$core yMin] + [[[$block findInst u_part4] getBBox] yMin]) / 2}]]
pin_run east M4 [concat scan_en [pin_bus scan_in 0 37]] $north_strip 3
pin_run east M4 [pin_bus scan_out 0 37] $south_strip 3

pins_all_placed
