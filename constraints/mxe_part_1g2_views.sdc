set core_period 833
set scan_enable free
set port_driver ""
set operand_hold 12
set drain_request_hold 13
set top_loads 0

source [file join [file dirname [info script]] mxe_part.sdc]
