include = "signoff/dunnock_pwl.limits.toml"
design = "design.json"

# aclk rises with every other clk rise, and the SDC times the two together
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/synth/dunnock_pwl.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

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
# Feed points on the M9 straps under each supply bump (bumps on a 40 um pitch per rail,
# VSS half a pitch off VDD), as the power grid script writes them for the 265.1 x 177.4 um
# die of LANES = 3. They must be copied again from build/pnr/bumps.toml whenever the
# outline changes.
sources.VDD = [["M9", 18.080, 10.695], ["M9", 18.080, 14.695], ["M9", 8.080, 10.695], ["M9", 8.080, 14.695], ["M9", 18.080, 42.695], ["M9", 18.080, 46.695], ["M9", 18.080, 50.695], ["M9", 18.080, 54.695], ["M9", 8.080, 42.695], ["M9", 8.080, 46.695], ["M9", 8.080, 50.695], ["M9", 8.080, 54.695], ["M9", 18.080, 82.695], ["M9", 18.080, 86.695], ["M9", 18.080, 90.695], ["M9", 18.080, 94.695], ["M9", 8.080, 82.695], ["M9", 8.080, 86.695], ["M9", 8.080, 90.695], ["M9", 8.080, 94.695], ["M9", 18.080, 122.695], ["M9", 18.080, 126.695], ["M9", 18.080, 130.695], ["M9", 18.080, 134.695], ["M9", 8.080, 122.695], ["M9", 8.080, 126.695], ["M9", 8.080, 130.695], ["M9", 8.080, 134.695], ["M9", 18.080, 162.695], ["M9", 18.080, 166.695], ["M9", 8.080, 162.695], ["M9", 8.080, 166.695], ["M9", 58.080, 10.695], ["M9", 58.080, 14.695], ["M9", 48.080, 10.695], ["M9", 48.080, 14.695], ["M9", 58.080, 42.695], ["M9", 58.080, 46.695], ["M9", 58.080, 50.695], ["M9", 58.080, 54.695], ["M9", 48.080, 42.695], ["M9", 48.080, 46.695], ["M9", 48.080, 50.695], ["M9", 48.080, 54.695], ["M9", 58.080, 82.695], ["M9", 58.080, 86.695], ["M9", 58.080, 90.695], ["M9", 58.080, 94.695], ["M9", 48.080, 82.695], ["M9", 48.080, 86.695], ["M9", 48.080, 90.695], ["M9", 48.080, 94.695], ["M9", 58.080, 122.695], ["M9", 58.080, 126.695], ["M9", 58.080, 130.695], ["M9", 58.080, 134.695], ["M9", 48.080, 122.695], ["M9", 48.080, 126.695], ["M9", 48.080, 130.695], ["M9", 48.080, 134.695], ["M9", 58.080, 162.695], ["M9", 58.080, 166.695], ["M9", 48.080, 162.695], ["M9", 48.080, 166.695], ["M9", 98.080, 10.695], ["M9", 98.080, 14.695], ["M9", 88.080, 10.695], ["M9", 88.080, 14.695], ["M9", 98.080, 42.695], ["M9", 98.080, 46.695], ["M9", 98.080, 50.695], ["M9", 98.080, 54.695], ["M9", 88.080, 42.695], ["M9", 88.080, 46.695], ["M9", 88.080, 50.695], ["M9", 88.080, 54.695], ["M9", 98.080, 82.695], ["M9", 98.080, 86.695], ["M9", 98.080, 90.695], ["M9", 98.080, 94.695], ["M9", 88.080, 82.695], ["M9", 88.080, 86.695], ["M9", 88.080, 90.695], ["M9", 88.080, 94.695], ["M9", 98.080, 122.695], ["M9", 98.080, 126.695], ["M9", 98.080, 130.695], ["M9", 98.080, 134.695], ["M9", 88.080, 122.695], ["M9", 88.080, 126.695], ["M9", 88.080, 130.695], ["M9", 88.080, 134.695], ["M9", 98.080, 162.695], ["M9", 98.080, 166.695], ["M9", 88.080, 162.695], ["M9", 88.080, 166.695], ["M9", 138.080, 10.695], ["M9", 138.080, 14.695], ["M9", 128.080, 10.695], ["M9", 128.080, 14.695], ["M9", 138.080, 42.695], ["M9", 138.080, 46.695], ["M9", 138.080, 50.695], ["M9", 138.080, 54.695], ["M9", 128.080, 42.695], ["M9", 128.080, 46.695], ["M9", 128.080, 50.695], ["M9", 128.080, 54.695], ["M9", 138.080, 82.695], ["M9", 138.080, 86.695], ["M9", 138.080, 90.695], ["M9", 138.080, 94.695], ["M9", 128.080, 82.695], ["M9", 128.080, 86.695], ["M9", 128.080, 90.695], ["M9", 128.080, 94.695], ["M9", 138.080, 122.695], ["M9", 138.080, 126.695], ["M9", 138.080, 130.695], ["M9", 138.080, 134.695], ["M9", 128.080, 122.695], ["M9", 128.080, 126.695], ["M9", 128.080, 130.695], ["M9", 128.080, 134.695], ["M9", 138.080, 162.695], ["M9", 138.080, 166.695], ["M9", 128.080, 162.695], ["M9", 128.080, 166.695], ["M9", 178.080, 10.695], ["M9", 178.080, 14.695], ["M9", 168.080, 10.695], ["M9", 168.080, 14.695], ["M9", 178.080, 42.695], ["M9", 178.080, 46.695], ["M9", 178.080, 50.695], ["M9", 178.080, 54.695], ["M9", 168.080, 42.695], ["M9", 168.080, 46.695], ["M9", 168.080, 50.695], ["M9", 168.080, 54.695], ["M9", 178.080, 82.695], ["M9", 178.080, 86.695], ["M9", 178.080, 90.695], ["M9", 178.080, 94.695], ["M9", 168.080, 82.695], ["M9", 168.080, 86.695], ["M9", 168.080, 90.695], ["M9", 168.080, 94.695], ["M9", 178.080, 122.695], ["M9", 178.080, 126.695], ["M9", 178.080, 130.695], ["M9", 178.080, 134.695], ["M9", 168.080, 122.695], ["M9", 168.080, 126.695], ["M9", 168.080, 130.695], ["M9", 168.080, 134.695], ["M9", 178.080, 162.695], ["M9", 178.080, 166.695], ["M9", 168.080, 162.695], ["M9", 168.080, 166.695], ["M9", 218.080, 10.695], ["M9", 218.080, 14.695], ["M9", 208.080, 10.695], ["M9", 208.080, 14.695], ["M9", 218.080, 42.695], ["M9", 218.080, 46.695], ["M9", 218.080, 50.695], ["M9", 218.080, 54.695], ["M9", 208.080, 42.695], ["M9", 208.080, 46.695], ["M9", 208.080, 50.695], ["M9", 208.080, 54.695], ["M9", 218.080, 82.695], ["M9", 218.080, 86.695], ["M9", 218.080, 90.695], ["M9", 218.080, 94.695], ["M9", 208.080, 82.695], ["M9", 208.080, 86.695], ["M9", 208.080, 90.695], ["M9", 208.080, 94.695], ["M9", 218.080, 122.695], ["M9", 218.080, 126.695], ["M9", 218.080, 130.695], ["M9", 218.080, 134.695], ["M9", 208.080, 122.695], ["M9", 208.080, 126.695], ["M9", 208.080, 130.695], ["M9", 208.080, 134.695], ["M9", 218.080, 162.695], ["M9", 218.080, 166.695], ["M9", 208.080, 162.695], ["M9", 208.080, 166.695], ["M9", 258.080, 10.695], ["M9", 258.080, 14.695], ["M9", 248.080, 10.695], ["M9", 248.080, 14.695], ["M9", 258.080, 42.695], ["M9", 258.080, 46.695], ["M9", 258.080, 50.695], ["M9", 258.080, 54.695], ["M9", 248.080, 42.695], ["M9", 248.080, 46.695], ["M9", 248.080, 50.695], ["M9", 248.080, 54.695], ["M9", 258.080, 82.695], ["M9", 258.080, 86.695], ["M9", 258.080, 90.695], ["M9", 258.080, 94.695], ["M9", 248.080, 82.695], ["M9", 248.080, 86.695], ["M9", 248.080, 90.695], ["M9", 248.080, 94.695], ["M9", 258.080, 122.695], ["M9", 258.080, 126.695], ["M9", 258.080, 130.695], ["M9", 258.080, 134.695], ["M9", 248.080, 122.695], ["M9", 248.080, 126.695], ["M9", 248.080, 130.695], ["M9", 248.080, 134.695], ["M9", 258.080, 162.695], ["M9", 258.080, 166.695], ["M9", 248.080, 162.695], ["M9", 248.080, 166.695]]
sources.VSS = [["M9", 33.080, 22.695], ["M9", 33.080, 26.695], ["M9", 33.080, 30.695], ["M9", 33.080, 34.695], ["M9", 33.080, 62.695], ["M9", 33.080, 66.695], ["M9", 33.080, 70.695], ["M9", 33.080, 74.695], ["M9", 33.080, 102.695], ["M9", 33.080, 106.695], ["M9", 33.080, 110.695], ["M9", 33.080, 114.695], ["M9", 33.080, 142.695], ["M9", 33.080, 146.695], ["M9", 33.080, 150.695], ["M9", 33.080, 154.695], ["M9", 73.080, 22.695], ["M9", 73.080, 26.695], ["M9", 73.080, 30.695], ["M9", 73.080, 34.695], ["M9", 73.080, 62.695], ["M9", 73.080, 66.695], ["M9", 73.080, 70.695], ["M9", 73.080, 74.695], ["M9", 73.080, 102.695], ["M9", 73.080, 106.695], ["M9", 73.080, 110.695], ["M9", 73.080, 114.695], ["M9", 73.080, 142.695], ["M9", 73.080, 146.695], ["M9", 73.080, 150.695], ["M9", 73.080, 154.695], ["M9", 113.080, 22.695], ["M9", 113.080, 26.695], ["M9", 113.080, 30.695], ["M9", 113.080, 34.695], ["M9", 113.080, 62.695], ["M9", 113.080, 66.695], ["M9", 113.080, 70.695], ["M9", 113.080, 74.695], ["M9", 113.080, 102.695], ["M9", 113.080, 106.695], ["M9", 113.080, 110.695], ["M9", 113.080, 114.695], ["M9", 113.080, 142.695], ["M9", 113.080, 146.695], ["M9", 113.080, 150.695], ["M9", 113.080, 154.695], ["M9", 153.080, 22.695], ["M9", 153.080, 26.695], ["M9", 153.080, 30.695], ["M9", 153.080, 34.695], ["M9", 153.080, 62.695], ["M9", 153.080, 66.695], ["M9", 153.080, 70.695], ["M9", 153.080, 74.695], ["M9", 153.080, 102.695], ["M9", 153.080, 106.695], ["M9", 153.080, 110.695], ["M9", 153.080, 114.695], ["M9", 153.080, 142.695], ["M9", 153.080, 146.695], ["M9", 153.080, 150.695], ["M9", 153.080, 154.695], ["M9", 193.080, 22.695], ["M9", 193.080, 26.695], ["M9", 193.080, 30.695], ["M9", 193.080, 34.695], ["M9", 193.080, 62.695], ["M9", 193.080, 66.695], ["M9", 193.080, 70.695], ["M9", 193.080, 74.695], ["M9", 193.080, 102.695], ["M9", 193.080, 106.695], ["M9", 193.080, 110.695], ["M9", 193.080, 114.695], ["M9", 193.080, 142.695], ["M9", 193.080, 146.695], ["M9", 193.080, 150.695], ["M9", 193.080, 154.695], ["M9", 233.080, 22.695], ["M9", 233.080, 26.695], ["M9", 233.080, 30.695], ["M9", 233.080, 34.695], ["M9", 233.080, 62.695], ["M9", 233.080, 66.695], ["M9", 233.080, 70.695], ["M9", 233.080, 74.695], ["M9", 233.080, 102.695], ["M9", 233.080, 106.695], ["M9", 233.080, 110.695], ["M9", 233.080, 114.695], ["M9", 233.080, 142.695], ["M9", 233.080, 146.695], ["M9", 233.080, 150.695], ["M9", 233.080, 154.695]]
