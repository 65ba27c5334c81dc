name,figure,value
mxe_part,cell_area_um2,4090.78
mxe_part,core_area_um2,13372.8
mxe_part,die_area_um2,13878.2
mxe_part,excepted_endpoints,500
mxe_part,exceptions,7
mxe_part,hold_slack_ns,0.010047
mxe_part,max_delays_ns,11
mxe_part,period_ns,1
mxe_part,power_mw,57.4212
mxe_part,setup_slack_ns,0.041606
mxe_part,synth_cells,22022
mxe_part,timed_endpoints,19370
mxe_part,wire_length_um,208905
