mxe_part_node.patch
benches.patch
