set core_period 1000
set scan_enable free
set port_driver BUFx2_ASAP7_75t_R
set operand_hold 17
set drain_request_hold 26
set top_loads 0

source [file join [file dirname [info script]] mxe_part.sdc]
