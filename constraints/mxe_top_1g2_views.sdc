set core_period 833
set scan_enable free
set port_driver ""

source [file join [file dirname [info script]] mxe_top.sdc]
