# Functional ECO, repair of the new logic at both corners on extracted wires
source flow/eco1_settings.tcl

load_stage $pnr_dir/eco1_3_route.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing

# Slew, load and setup
# The copied cones come at the sizes of synthesis, and placement estimates missed their
# routed wires by up to 180 ps, so they are repaired on extracted wires. Rounds run until
# the worst setup slack of both modes is 10 ps or three rounds have run, with 20 ps aimed
# at because the hold stage after this takes a few. Hold is repaired there, with the fast
# corner alone.
proc worst_setup {} {
  return [expr {min([scene_slack slow max], [scene_slack shift_slow max])}]
}
puts "eco repair: setup [worst_setup] ps before"
for {set round 1} {$round <= 3} {incr round} {
  repair_round "setup $round" {
    repair_design
    repair_timing -setup -setup_margin 20
  }
  puts "eco repair: setup [worst_setup] ps after round $round"
  if {[worst_setup] >= 10} break
}
write_rerouted

report_stage eco1_4_repair
connect_supplies
save_stage eco1_4_repair
