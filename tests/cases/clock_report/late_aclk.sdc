# Bad input for the clock report: aclk arrives 40 ps late at every register, so the
# clk/aclk crossing skew must fail
set_clock_latency -source 40 [get_clocks aclk]
