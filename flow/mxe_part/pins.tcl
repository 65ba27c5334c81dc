# PIN SIDES
# Operands enter from the north and the drain leaves south. The ring runs
# west to east, and scan takes the east edge. Vertical pins go on M5 and
# horizontal ones on M4, below the supply pins on M6.
set_io_pin_constraint -region top:* -pin_names [get_ports {clk rst_n opr_*}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {drn_* sts_*}]
set_io_pin_constraint -region left:* -pin_names [get_ports {ring_clk ring_rst_n ring_in_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {ring_out_* scan_*}]

place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2.16 -min_distance 2 -min_distance_in_tracks
