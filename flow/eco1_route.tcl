# Functional ECO, incremental routing of the changed nets
source flow/eco1_settings.tcl

load_stage $pnr_dir/eco1_2_place.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
file delete $pnr_dir/eco1_rerouted_nets.txt

# The nets changed by the earlier stages lost their wires there. One pin of each, on a cell
# that is not dont_touch, is taken off and put back inside the incremental session, which
# only follows edits made within it.
global_route -start_incremental
foreach net [unrouted_nets] {
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} continue
    disconnect_pin $iterm
    connect_pin $iterm $net
    break
  }
}
route_open_nets placed
write_rerouted

set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
report_stage eco1_3_route
save_stage eco1_3_route
