s/^\( *\)csum_addr = compute_csum_addr;/&\n\1csum_write = 1'b1;/
