# Layout settings of the 1.2 GHz speed grade

# Clock tree threshold
# SLVT buffers take about an eighth off the insertion delay. The rst_n budget counts from
# the mean clk arrival, and the OCV derate acts on every path's uncommon clock branches.
set tree_vt SL

# Port pins
# The grade takes release 1.2's place on the die, so its pins are copied from there.
set pin_table flow/pins_dunnock_pwl4.tcl
