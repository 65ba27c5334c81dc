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

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# OPERAND STREAM
set_input_delay {*}$core_outside -max 450 [get_ports {op_valid op_data}]
set_input_delay {*}$core_outside -min 0 [get_ports {op_valid op_data}]
set_output_delay {*}$core_outside -max 450 [get_ports op_ready]
set_output_delay {*}$core_outside -min 0 [get_ports op_ready]

# RESULT STREAM
set_input_delay {*}$core_outside -max 400 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0 [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data res_last res_status}]
set_output_delay {*}$core_outside -max 400 $result_outputs
set_output_delay {*}$core_outside -min 0 $result_outputs

# RING
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# SCAN CHAINS
# With scan enable free, as in the flow, the core chains' ports are budgeted at the shift clock.
set scan_period [expr {$scan_enable eq "free" ? $shift_period : $core_period}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max [expr {0.4 * $scan_period}] [get_ports $core_scan_in]
set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_outside -max [expr {0.4 * $scan_period}] [get_ports $core_scan_out]
set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_out]

set_input_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_in[36]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$ring_outside -max [expr {0.4 * $ring_period}] [get_ports {scan_out[36]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[36]}]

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
  set_max_delay $shift_period -from [get_ports $core_scan_in]
  # Scan data out of the core chains, one shift period for the same reason.
  set_max_delay $shift_period -to [get_ports $core_scan_out]
}

# RESET PINS
set core_reset_sync [get_pins u_core_reset.u_sync.stage1*/D]
set ring_reset_sync [get_pins u_ring_reset.u_sync.stage1*/D]

# Both reset pins are asynchronous and enter a two-flop synchronizer. Each pin must reach the
# first stage within one period of its own clock, since no clock edge at the pin is defined.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n] -to $core_reset_sync
# A synchronized asynchronous pin has no hold requirement.
set_false_path -hold -from [get_ports rst_n] -to $core_reset_sync

# The ring reset pin, bounded by one ring period.
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n] -to $ring_reset_sync
# A synchronized asynchronous pin has no hold requirement.
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_sync

# CROSSINGS
# The configuration handshake runs from ring to core, the status handshake from core to ring.
set into_core [get_pins {u_cfg.u_req_sync.stage1*/D u_cfg.dst_data*/D u_status.u_ack_sync.stage1*/D}]
set into_ring [get_pins {u_status.u_req_sync.stage1*/D u_status.dst_data*/D u_cfg.u_ack_sync.stage1*/D}]

# Paths into a first synchronizer stage, and the held word into the destination register, must
# arrive within one period of the capturing clock. The clocks are unrelated, so no edge pair applies.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to $into_core
# Hold between unrelated clocks has no meaning at a synchronized or held crossing.
set_false_path -hold -from [get_clocks ring_clk] -to $into_core

# The same bound on the paths into the ring domain, one ring period.
set_max_delay -ignore_clock_latency $ring_period -from [get_clocks clk] -to $into_ring
# Hold between unrelated clocks has no meaning at a synchronized or held crossing.
set_false_path -hold -from [get_clocks clk] -to $into_ring
