# Speed grade dunnock_pwl4_f1200: the function of release 1.2 (the ECO's patches applied to
# copies of the sources), synthesized and laid out anew with clk at 1.2 GHz. It keeps the
# derivative's module name, outline, pins and power grid, so its feed points are the
# derivative's, and the [frozen] table holds it to release 1.2's routed layout.
include = ["signoff/dunnock_pwl4_f1200.limits.toml", "signoff/dunnock_pwl4.sources.toml"]
design = "designs/dunnock_pwl4_f1200.json"

# aclk rises with every other clk rise, and the SDC times the two together
related_clocks = [["clk", "aclk"]]

# The synthesized netlist is that of the patched RTL, synthesized at 1.2 GHz.
[files]
synth = "build/dunnock_pwl4_f1200/synth/dunnock_pwl4.v"
def = "build/dunnock_pwl4_f1200/pnr/final.def"
gds = "build/dunnock_pwl4_f1200/pnr/final.gds"

# The constraints take the grade's clock periods from SPEED_GRADE.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SPEED_GRADE = "f1200" }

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

# The grade drops into release 1.2's place on the die: the same ports, pins, pin order and
# outline, and the same M8 and M9 grid. Placement and the clock tree are free.
[frozen]
start = "build/dunnock_pwl4_eco1/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "M9"]
reason = "the grade replaces release 1.2's block on the die with only its timing views changed, so everything that the die's floorplan and grid touch stays as it was"
