# Layout settings of the 1.2 GHz speed grade

# Clock tree threshold
# SLVT buffers take about an eighth off the insertion delay. The rst_n budget counts from
# the mean clk arrival, and the OCV derate acts on every path's uncommon clock branches.
set tree_vt SL

# Port pins
# The grade takes release 1.2's place on the die, so its pins are copied from there.
set pin_table flow/pins_dunnock_pwl4.tcl

# Port buffers
# With the copied pins, the timing-driven placer's repair took most input port buffers off
# (sign-off's port_buffers failed on 29 ports), and a later repair the one of west_valid,
# so the grade keeps them all from placement on.
set hold_port_buffers 1
