name,figure,value
mxe_part,cell_area_um2,4029.52
mxe_part,core_area_um2,13372.8
mxe_part,die_area_um2,13878.2
mxe_part,excepted_endpoints,500
mxe_part,exceptions,7
mxe_part,hold_slack_ns,0.008874
mxe_part,max_delays_ns,11
mxe_part,period_ns,1
mxe_part,power_mw,33.7281
mxe_part,setup_slack_ns,0.045983
mxe_part,synth_cells,21939
mxe_part,timed_endpoints,23882
mxe_part,wire_length_um,209533
mxe_part_1g2,cell_area_um2,4343.83
mxe_part_1g2,core_area_um2,13372.8
mxe_part_1g2,die_area_um2,13878.2
mxe_part_1g2,excepted_endpoints,500
mxe_part_1g2,exceptions,7
mxe_part_1g2,hold_slack_ns,0.00882
mxe_part_1g2,max_delays_ns,10.833
mxe_part_1g2,period_ns,0.833
mxe_part_1g2,power_mw,41.1503
mxe_part_1g2,setup_slack_ns,0.023216
mxe_part_1g2,synth_cells,21939
mxe_part_1g2,timed_endpoints,23882
mxe_part_1g2,wire_length_um,217092
mxe_top,bench_check_latency_cycles,4
mxe_top,bench_drain_cycles,2048
mxe_top,bench_tile_cycles,4160
mxe_top,cell_area_um2,3757.94
mxe_top,core_area_um2,139455
mxe_top,die_area_um2,142898
mxe_top,excepted_endpoints,140
mxe_top,exceptions,11
mxe_top,hold_slack_ns,0.001208
mxe_top,max_delays_ns,11
mxe_top,period_ns,1
mxe_top,power_mw,284.336
mxe_top,setup_slack_ns,0.045809
mxe_top,synth_cells,12612
mxe_top,timed_endpoints,30941
mxe_top,wire_length_um,420748
mxe_top_1g2,bench_check_latency_cycles,4
mxe_top_1g2,bench_drain_cycles,2048
mxe_top_1g2,bench_tile_cycles,4160
mxe_top_1g2,cell_area_um2,3797.87
mxe_top_1g2,core_area_um2,139455
mxe_top_1g2,die_area_um2,142898
mxe_top_1g2,excepted_endpoints,140
mxe_top_1g2,exceptions,11
mxe_top_1g2,hold_slack_ns,0.001377
mxe_top_1g2,max_delays_ns,10.833
mxe_top_1g2,period_ns,0.833
mxe_top_1g2,power_mw,346.947
mxe_top_1g2,setup_slack_ns,0.017869
mxe_top_1g2,synth_cells,12707
mxe_top_1g2,timed_endpoints,30941
mxe_top_1g2,wire_length_um,423030
