# Functional ECO 1 of the four-lane derivative, on its frozen routed database
# The feed points are the derivative's (its power grid is kept), and the [frozen] table with
# the removed gates and new clock sinks is written by the ECO stage (make eco-frozen).
include = [
  "signoff/dunnock_pwl4_eco1.limits.toml",
  "signoff/dunnock_pwl4.sources.toml",
  "signoff/dunnock_pwl4_eco1.frozen.toml",
]
design = "designs/dunnock_pwl4_eco1.json"

# aclk rises with every other clk rise, and the SDC times the two together
related_clocks = [["clk", "aclk"]]

# The synthesized netlist is that of the patched RTL, so equivalence proves the ECO
# layout against it.
[files]
synth = "build/dunnock_pwl4_eco1/synth/dunnock_pwl4.v"
def = "build/dunnock_pwl4_eco1/pnr/final.def"
gds = "build/dunnock_pwl4_eco1/pnr/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# Resets
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "rst_n and aresetn are asynchronous at the pin, and each enters its own domain through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["shift"]
reason = "the synchronizer stages are left out of the scan chains, and no reset is bypassed in shift"

# Ports that the beat formats leave unused
[[allow]]
what = "unread_input"
names = [
  "axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]", "west_data[198]", "west_data[199]",
  "west_data[203]", "west_data[204]", "west_data[205]", "west_data[206]", "west_data[207]", "west_data[208]",
  "west_data[209]", "west_data[210]", "west_data[211]", "west_data[212]", "west_data[213]", "west_data[214]",
  "west_data[215]", "west_data[216]", "west_data[217]", "west_data[218]", "west_data[219]", "west_data[220]",
  "west_data[221]", "west_data[222]", "west_data[223]", "west_data[224]", "west_data[225]", "west_data[226]",
  "west_data[227]", "west_data[228]", "west_data[229]", "west_data[230]", "west_data[231]", "west_data[232]",
  "west_data[233]", "west_data[234]", "west_data[235]", "west_data[236]", "west_data[237]", "west_data[238]",
  "west_data[239]", "west_data[240]", "west_data[241]", "west_data[242]", "west_data[243]", "west_data[244]",
  "west_data[245]", "west_data[246]", "west_data[247]", "west_data[248]", "west_data[249]", "west_data[250]",
  "west_data[251]", "west_data[252]", "west_data[253]", "west_data[254]", "west_data[255]",
]
reason = "AXI address bits 1:0 are ignored, and a west beat uses bits 191:0 (voltages), 197:192 (configuration) and 202:200 (lane) only"

[[allow]]
what = "constant_output"
names = [
  "east_data[248]", "east_data[249]", "east_data[250]", "east_data[251]", "east_data[252]", "east_data[253]",
  "east_data[254]", "east_data[255]",
]
reason = "east beat bits 255:248 are unused and always zero"

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched after placement, while the RTL ties scan_out low and leaves scan_in unread"

[power]
workload = "test=workload"
# traffic only, after the table load
from_ns = "power_from_ns"
to_ns = "power_to_ns"

# ECO size, from the resynthesized netlist before the first ECO run (runs/eco-1.rst): 550 new
# cells in the cones and flops, 184 gates of the old cones left dead, and fill displaced by
# about 3,400 sites of new cells. Start cells are held, so none moves or changes size.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# 550 cone cells and flops, up to 200 repair buffers, and new fill in the gaps beside them
[[goal]]
figure = "cells_added"
max = 1500

# 184 dead gates and up to 1,300 displaced fillers and decaps
[[goal]]
figure = "cells_removed"
max = 1500

# about 1,300 nets on new and removed cells, clock leaves and chain links, twice that for
# neighbours that the router moves
[[goal]]
figure = "nets_rerouted"
max = 2500
