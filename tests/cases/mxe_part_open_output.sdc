source constraints/mxe_part_flow.sdc

unset_output_delay -clock clk [get_ports drn_valid]
