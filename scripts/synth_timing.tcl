# Static timing of the synthesized netlist at SS, ideal clocks, no wires
#
# usage: sta -exit scripts/synth_timing.tcl   (NETLIST, SDC and OUT from the environment)

set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/dunnock_pwl.v"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/func.sdc"}]
set out [expr {[info exists ::env(OUT)] ? $::env(OUT) : "build/synth/timing"}]
file mkdir $out

# Libraries
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach family {SIMPLE AO OA} {
    read_liberty $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_211120.lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
}
read_liberty $lib_dir/fakeram_256x64.lib

# Design
read_verilog $netlist
link_design [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : "dunnock_pwl"}]
read_sdc $sdc

# Reports
check_setup -verbose > $out/check_setup.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $out/setup.txt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set summary [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
  [sta::time_sta_ui $setup_wns] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold_wns]]
puts $summary
set channel [open $out/summary.txt w]
puts $channel $summary
close $channel
