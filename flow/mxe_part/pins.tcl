source $::env(FLOW_DIR)/common/pins.tcl

# PIN SIDES
# Operands enter from the north and the drain leaves south. The ring runs
# west to east, and scan takes the east edge. Vertical pins go on M5 and
# horizontal ones on M4, below the supply pins on M6.
set block [ord::get_db_block]
set die [$block getDieArea]
set middle_x [micron [expr {([$die xMin] + [$die xMax]) / 2}]]
set middle_y [micron [expr {([$die yMin] + [$die yMax]) / 2}]]

# NORTH
# Lanes 0 to 3 sit with the west banks and 4 to 7 with the east ones, so
# their B bytes take the two ends, with the controls, clock, A bytes and
# flags between them. Every fifth track.
set north [concat [pin_bus opr_b 0 64] rst_n opr_valid opr_first opr_last opr_buf \
                  [pin_bus opr_beat 0 5] [pin_bus opr_pass 0 8] clk \
                  [pin_bus opr_a 0 18] [pin_bus opr_f 0 22] [pin_bus opr_b 64 64]]
pin_run north M5 $north $middle_x 5

# SOUTH
# Status and drain requests west of the data, every fifth track
set south [concat [pin_bus sts_class 0 2] sts_valid drn_req drn_buf drn_half [pin_bus drn_row 0 7] \
                  drn_valid [pin_bus drn_data 0 128]]
pin_run south M5 $south $middle_x 5

# WEST AND EAST
# The ring's input and output bytes stand on the same tracks, so that a hop
# between neighbours runs straight across the channel, in the south fifth.
set ring_y [expr {[micron [$die yMin]] + 0.18 * ([micron [$die yMax]] - [micron [$die yMin]])}]
set west [concat ring_clk ring_rst_n ring_in_valid [pin_bus ring_in_data 0 8]]
set first [pin_run west M4 $west $ring_y 5]
pin_run_from east M4 [concat - - ring_out_valid [pin_bus ring_out_data 0 8]] $first 5

# Scan at the middle of the east edge
set scan [concat scan_en [pin_bus scan_in 0 5] [pin_bus scan_out 0 5]]
pin_run east M4 $scan $middle_y 5

pins_all_placed
