# dunnock_pwl, functional mode (ps, fF)

# Clock periods by level
# The speed grade dunnock_pwl4_f1200 (SPEED_GRADE f1200) runs clk at 1.2 GHz and aclk at
# 600 MHz; every other level runs them at 1.15 GHz and 575 MHz. SPEED_GRADE comes from
# make's level, and from the grade's sign-off configuration (its vars). The half periods
# bound the core scan ports and rst_n.
if {[info exists ::env(SPEED_GRADE)] && $::env(SPEED_GRADE) eq "f1200"} {
  set clk_period 833.333
  set clk_half 416.667
  set aclk_period 1666.667
} else {
  set clk_period 869.565
  set clk_half 434.783
  set aclk_period 1739.13
}

# Core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI clock, half the core clock's rate, rising with every other clk rise
create_clock -name aclk -period $aclk_period -waveform [list 0 $clk_period] [get_ports aclk]
set_clock_uncertainty -setup 26 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# Between clk and aclk
# The crossings are single-cycle synchronous paths at the core period. The extra 30 ps
# on each side is the largest skew between the two clock pins that the die may deliver.
set_clock_uncertainty -setup 56 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -setup 56 -from [get_clocks aclk] -to [get_clocks clk]
set_clock_uncertainty -hold 38 -from [get_clocks clk] -to [get_clocks aclk]
set_clock_uncertainty -hold 38 -from [get_clocks aclk] -to [get_clocks clk]

# Layout flow, after the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The table macros have a typical view only, so their delays take 10% both ways and
# their setup checks 10% more.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

# Scan off
# Shift is timed in its own mode, so the scan enable is held low here.
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [get_ports {west_ready}]
set_load 20 [get_ports {east_data[*] east_valid}]
set_load 10 [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_load 10 [get_ports {scan_out[*]}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival aclk]

# West port, from the abutting network tile
set west_inputs [get_ports {west_data[*] west_valid west_strobe}]
set_input_delay {*}$core_edge -max 305 $west_inputs
set_input_delay {*}$core_edge -min 0 $west_inputs
set_output_delay {*}$core_edge -max 305 [get_ports west_ready]
set_output_delay {*}$core_edge -min 0 [get_ports west_ready]

# East port, across a channel
set_input_delay {*}$core_edge -max 390 [get_ports east_ready]
set_input_delay {*}$core_edge -min 0 [get_ports east_ready]
set east_outputs [get_ports {east_data[*] east_valid}]
set_output_delay {*}$core_edge -max 390 $east_outputs
set_output_delay {*}$core_edge -min 0 $east_outputs

# AXI4-Lite target
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$axi_edge -max 870 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 870 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# Scan ports, half a period of their chain's clock
# Chains 0 to 15 run on clk and chain 16 on aclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max $clk_half [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max $clk_half [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$axi_edge -max $clk_period [get_ports {scan_in[16]}]
set_input_delay {*}$axi_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$axi_edge -max $clk_period [get_ports {scan_out[16]}]
set_output_delay {*}$axi_edge -min 0 [get_ports {scan_out[16]}]

# Resets
# rst_n and aresetn are asynchronous at the pin and each enters a two-flop synchronizer.
# The input delay only places each on its own clock. The path to the first stage is
# bounded by one period of that clock, input delay included. The input delay counts from
# the reference register's late clock arrival, and only the capture latency is left out,
# so the tree's insertion delay comes off the path's half period.
set_input_delay {*}$core_edge -max $clk_half [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$axi_edge -max $clk_period [get_ports aresetn]
set_input_delay {*}$axi_edge -min 0 [get_ports aresetn]
# Asynchronous core reset: one core period to its synchronizer
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# Asynchronous AXI reset: one AXI period to its synchronizer
set_max_delay $aclk_period -ignore_clock_latency -from [get_ports aresetn]
# Asynchronous resets have no hold check: the first stage may resolve either way.
set_false_path -hold -from [get_ports {rst_n aresetn}]
