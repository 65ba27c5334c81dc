source constraints/mxe_part_flow.sdc

set_false_path -to [get_pins u_core/no_such_register/D]
