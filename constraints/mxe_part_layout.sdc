# Layout constraints of the partition: the flow's, with the loads that the top
# puts on its outputs. Synthesis takes the flow's alone.
source [file join [file dirname [info script]] mxe_part_flow.sdc]

# TOP LOADS
# At the top, a north partition's drain and status outputs cross the south
# partition on M7 to the drain, about 17 fF with no place for a buffer on the
# way. The partition's output drivers are sized for that load at a slew
# that the top can take without a buffer at the channel.
set_load 20 [get_ports {drn_valid drn_data[*] sts_valid sts_class[*]}]
set_max_transition 50 [get_ports {drn_valid drn_data[*] sts_valid sts_class[*]}]
