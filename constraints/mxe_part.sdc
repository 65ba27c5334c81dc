set_units -time ps -capacitance fF

# CLOCKS
set ring_period 10000
set shift_period 10000

create_clock -name clk -period $core_period -waveform [list 0 [expr {$core_period / 2}]] [get_ports clk]
create_clock -name ring_clk -period $ring_period -waveform [list 0 [expr {$ring_period / 2}]] [get_ports ring_clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs come with a typical view only, so they take twice the margin of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_*]

# SCAN ENABLE
if {$scan_enable ne "free"} {
  # Scan enable is held low in the functional mode. In the shift mode and the flow it is free,
  # so that its paths to every scan flop and clock gate are timed.
  set_case_analysis $scan_enable [get_ports scan_en]
}

# BOUNDARY
if {$port_driver ne ""} {
  set_driving_cell -lib_cell $port_driver -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# TOP LOADS
# At the top, a north partition's drain and status outputs cross the south
# partition on M7 to the drain, about 17 fF with no place for a buffer on the
# way. Synthesis leaves them out, since they grow the netlist beyond the
# frozen core; layout and sign-off size and time the drivers for that load,
# at a slew that the top can take without a buffer at the channel.
if {$top_loads} {
  set_load 20 [get_ports {drn_valid drn_data[*] sts_valid sts_class[*]}]
  set_max_transition 50 [get_ports {drn_valid drn_data[*] sts_valid sts_class[*]}]
}

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# OPERANDS, DRAIN REQUESTS AND CORE RESET
# The top's S2 registers drive opr_* and its drain registers drive drn_*.
# Each group's minimum delay is the earliest that its bits can change after
# the partition's mean register arrival at FF, as the specification derives
# it for each grade from the least clock-to-Q of the driving registers, the
# partition's clock offset against them and the top's own OCV.
set core_inputs [get_ports {rst_n opr_* drn_req drn_buf drn_row drn_half}]
set_input_delay {*}$core_outside -max 300 $core_inputs
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$core_outside -min $operand_hold [get_ports opr_*]
set_input_delay {*}$core_outside -min $drain_request_hold [get_ports {drn_req drn_buf drn_row drn_half}]

# DRAIN DATA AND TILE STATUS
set core_outputs [get_ports {drn_valid drn_data sts_*}]
set_output_delay {*}$core_outside -max 250 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# RING
set ring_inputs [get_ports {ring_rst_n ring_in_*}]
set_input_delay {*}$ring_outside -max 4000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs

set ring_outputs [get_ports ring_out_*]
set_output_delay {*}$ring_outside -max 4000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# SCAN CHAINS
# With scan enable free, as in the flow, the core chains' ports are budgeted at the shift clock.
set scan_period [expr {$scan_enable eq "free" ? $shift_period : $core_period}]
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max [expr {0.4 * $scan_period}] $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max [expr {0.4 * $scan_period}] $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_in[4]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_out[4]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[4]}]

if {$scan_enable eq "free"} {
  set_input_delay {*}$core_outside -max [expr {0.4 * $scan_period}] [get_ports scan_en]
  set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
}

# SCAN PATHS AT THE CORE CLOCK
# Only where the core clock is faster than the shift clock, as in the flow and the functional mode.
if {$core_period < $shift_period} {
  if {$scan_enable eq "free"} {
    # Scan enable changes only in a scan sequence, at the shift clock's rate, so its port paths get
    # one shift period. Hold stays at the core clock.
    set_max_delay $shift_period -from [get_ports scan_en]
  }

  # Scan data move only in a scan sequence at the shift clock's rate, and with scan enable held
  # at 0 no scan input is captured, so their port paths get one shift period here too.
  set_max_delay $shift_period -from $core_scan_in
  # Scan data out of the core chains, one shift period for the same reason.
  set_max_delay $shift_period -to $core_scan_out
}

# CROSSINGS
# Kept in their own file, so that a flat run of the top can apply them under each partition.
set instance_prefix ""
source [file join [file dirname [info script]] mxe_part_crossings.sdc]
