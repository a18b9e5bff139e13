# dunnock_pwl, scan shift mode at 100 MHz (ps, fF)

# Core clock, driven by the tester
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 26 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# AXI clock, driven by the tester in step with clk
create_clock -name aclk -period 10000 [get_ports aclk]
set_clock_uncertainty -setup 26 [get_clocks aclk]
set_clock_uncertainty -hold 8 [get_clocks aclk]

# Between clk and aclk
# The die's skew allowance between the two clock pins holds in shift too.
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

# Scan on
# The tester holds the scan enable high for the whole shift, which also opens every
# clock gate through its test enable.
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
# In shift every port is loaded with at least 10 fF, west_ready too.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports {west_ready}]
set_load 20 [get_ports {east_data[*] east_valid}]
set_load 10 [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_load 10 [get_ports {scan_out[*]}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set axi_edge [at_mean_arrival aclk]

# Scan ports, 3 ns outside
# Chains 0 to 15 run on clk and chain 16 on aclk.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 3000 [get_ports $core_scan_in]
set_input_delay {*}$core_edge -min 0 [get_ports $core_scan_in]
set_output_delay {*}$core_edge -max 3000 [get_ports $core_scan_out]
set_output_delay {*}$core_edge -min 0 [get_ports $core_scan_out]
set_input_delay {*}$axi_edge -max 3000 [get_ports {scan_in[16]}]
set_input_delay {*}$axi_edge -min 0 [get_ports {scan_in[16]}]
set_output_delay {*}$axi_edge -max 3000 [get_ports {scan_out[16]}]
set_output_delay {*}$axi_edge -min 0 [get_ports {scan_out[16]}]

# Functional ports, held by the tester at the same 3 ns
set core_inputs [get_ports {west_data[*] west_valid west_strobe east_ready}]
set core_outputs [get_ports {west_ready east_data[*] east_valid}]
set_input_delay {*}$core_edge -max 3000 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 3000 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set axi_inputs [get_ports {axi_awaddr[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wvalid axi_bready axi_araddr[*] axi_arvalid axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bresp[*] axi_bvalid axi_arready axi_rdata[*] axi_rresp[*] axi_rvalid}]
set_input_delay {*}$axi_edge -max 3000 $axi_inputs
set_input_delay {*}$axi_edge -min 0 $axi_inputs
set_output_delay {*}$axi_edge -max 3000 $axi_outputs
set_output_delay {*}$axi_edge -min 0 $axi_outputs

# Resets
# rst_n and aresetn are asynchronous at the pin and each enters a two-flop synchronizer.
# The input delay only places each on its clock.
set_input_delay {*}$core_edge -max 3000 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$axi_edge -max 3000 [get_ports aresetn]
set_input_delay {*}$axi_edge -min 0 [get_ports aresetn]
# Asynchronous resets: one tester period to their synchronizers, input delay included
# and clock latency left out
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n aresetn}]
# Asynchronous resets have no hold check: the first stage may resolve either way.
set_false_path -hold -from [get_ports {rst_n aresetn}]
