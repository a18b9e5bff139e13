# Dunnock-PWL four-lane derivative, 1.2 GHz speed grade: the function of release 1.2 on the
# same outline, pins and power grid, with the core clock at 1.2 GHz and the AXI clock at 600 MHz.
# Port budgets, uncertainties, cell list, drop limit and latency in cycles are those of the
# four-lane derivative.
kind = "block"
kit = "asap7"

# ceiling, twice the 85,000-instance estimate
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM power for IR analysis, an estimate for an abstract model: 5 mW at 1.15 GHz,
# scaled with the clock to 1.2 GHz and rounded up
[power]
macro_mw.fakeram_256x64 = 5.25

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833333
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.666667
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.026]

# west port, abutting the network tile
[[timing.port]]
name = "west_*"
modes = ["func"]
input_ns = [0.0, 0.305]
output_ns = [0.0, 0.305]
load_ff = 5.0

# east port, across a channel
[[timing.port]]
name = "east_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
load_ff = 20.0

# AXI4-Lite target on aclk
[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.870]
output_ns = [0.0, 0.870]
load_ff = 10.0

# other ports
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# fixed latency and step rate, from the workload run
[[goal]]
figure = "bench_latency_min"
min = 1150

[[goal]]
figure = "bench_latency_max"
max = 1150

[[goal]]
figure = "bench_step_cycles"
max = 1150

# the derivative's outline, 305.80 x 203.85 um, kept so that the grade drops into its place
[[goal]]
figure = "die_area_um2"
max = 62338
