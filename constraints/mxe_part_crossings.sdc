# The injection handshake runs from ring to core, the event handshake from core to ring.
# instance_prefix is empty at the partition's own level and u_partN/ in a flat run of the top.
set into_core [get_pins [lmap pin {u_inj.u_req_sync.stage1*/D u_inj.dst_data*/D u_evt.u_ack_sync.stage1*/D} {
  string cat $instance_prefix $pin
}]]
set into_ring [get_pins [lmap pin {u_evt.u_req_sync.stage1*/D u_evt.dst_data*/D u_inj.u_ack_sync.stage1*/D} {
  string cat $instance_prefix $pin
}]]

# Paths into a first synchronizer stage, and the held word into the destination register, must
# arrive within one period of the capturing clock. The clocks are unrelated, so no edge pair applies.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to $into_core
# Hold between unrelated clocks has no meaning at a synchronized or held crossing.
set_false_path -hold -from [get_clocks ring_clk] -to $into_core

# The same bound on the paths into the ring domain, one ring period.
set_max_delay -ignore_clock_latency $ring_period -from [get_clocks clk] -to $into_ring
# Hold between unrelated clocks has no meaning at a synchronized or held crossing.
set_false_path -hold -from [get_clocks clk] -to $into_ring
