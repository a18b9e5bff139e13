
# A load on a port that the block does not have
set_load 5 [get_ports west_redy]
