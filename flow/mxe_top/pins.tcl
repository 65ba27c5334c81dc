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
set_io_pin_constraint -region right:* -pin_names [get_ports {scan_*}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.16 -min_distance 2 -min_distance_in_tracks
