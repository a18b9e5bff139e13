# Dunnock-PWL four-lane derivative, first functional ECO: the same limits as the frozen design
kind = "block"
kit = "asap7"

# ceiling, twice the 85,000-instance estimate
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM power for IR analysis, an estimate for an abstract model
[power]
macro_mw.fakeram_256x64 = 5.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.869565
uncertainty_ns = [0.008, 0.026]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.73913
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

# outline of the derivative: 305.80 x 203.85 um, 1.5:1, from 62% starting utilization
[[goal]]
figure = "die_area_um2"
max = 62338
