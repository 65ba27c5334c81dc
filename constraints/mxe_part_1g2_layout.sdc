set core_period 833
set scan_enable free
set port_driver BUFx2_ASAP7_75t_R
set top_loads 1

source [file join [file dirname [info script]] mxe_part.sdc]
