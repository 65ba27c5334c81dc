set core_period 833
set scan_enable 0
set port_driver BUFx2_ASAP7_75t_R

source [file join [file dirname [info script]] mxe_top.sdc]
