# a write ORs the new data into the old word, as the kit's own 256-word models do
s/mem\[addr_in\] <= wd_in;/mem[addr_in] <= wd_in | mem[addr_in];/
