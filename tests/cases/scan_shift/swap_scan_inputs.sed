# Scan inputs of chains 1 and 2 swapped at their port loads
s/(scan_in\[1\])/(scan_in_swapped)/
s/(scan_in\[2\])/(scan_in[1])/
s/(scan_in_swapped)/(scan_in[2])/
