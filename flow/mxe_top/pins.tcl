proc bus_bits {name first count} {
  set bits {}
  for {set i $first} {$i < $first + $count} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# OPERAND PINS
# Above column c stand the B bytes of u_part{c} and then those of
# u_part{c+4}, in bit order, so that each slice runs straight south. The A
# bytes, the stream's handshake, clk and rst_n sit at the middle.
set block [ord::get_db_block]
for {set column 0} {$column < 4} {incr column} {
  set box [[$block findInst u_part$column] getBBox]
  set names [concat [bus_bits op_data [expr {16 + 128 * $column}] 128] \
                    [bus_bits op_data [expr {16 + 128 * ($column + 4)}] 128]]
  set region "top:[micron [$box xMin]]-[micron [$box xMax]]"
  set_io_pin_constraint -region $region -pin_names $names
  set_io_pin_constraint -group -order -pin_names $names
}

set die [$block getDieArea]
set middle [micron [expr {([$die xMin] + [$die xMax]) / 2}]]
set names [concat [bus_bits op_data 0 8] op_valid clk rst_n op_ready [bus_bits op_data 8 8]]
set_io_pin_constraint -region "top:[expr {$middle - 12}]-[expr {$middle + 12}]" -pin_names $names
set_io_pin_constraint -group -order -pin_names $names

# OTHER SIDES
set_io_pin_constraint -region bottom:* -pin_names [get_ports {res_*}]
set_io_pin_constraint -region left:* -pin_names [get_ports {ring_*}]

# Scan pins face the strips, not the east column's partitions: a scan input
# that met u_part3 or u_part7 straight at the edge left no row for the hold
# buffers that its path into the partition needs.
set core [$block getCoreArea]
set north_strip "[micron [[[$block findInst u_part0] getBBox] yMax]]-[micron [$core yMax]]"
set south_strip "[micron [$core yMin]]-[micron [[[$block findInst u_part4] getBBox] yMin]]"
set_io_pin_constraint -region right:$north_strip -pin_names [get_ports {scan_in* scan_en}]
set_io_pin_constraint -region right:$south_strip -pin_names [get_ports {scan_out*}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.16 -min_distance 2 -min_distance_in_tracks
