# Bad input for the scan enable report: 300 fF more on every net of the tree, so that
# the slew, the arrival and the settle time must fail
set_load 300 [get_nets scan_enable_*]
