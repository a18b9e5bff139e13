# Hold ECO at the fast corner on the routed database
source flow/settings.tcl

# Fast corner alone
# With both corners loaded, the port budgets count from a register whose arrival is
# nearest the mean at both corners together, which left a scan input 9 ps short of hold
# at FF at sign-off while the routing stage saw it met. Loaded alone, the fast corner's
# budgets count from its own mean arrival, as sign-off times them.
set ::clock_tree_built 1
read_physical
define_corners fast
foreach file [corner_libs FF] {
  read_liberty -corner fast $file
}
read_db $pnr_dir/4_route.odb
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
define_scene shift_fast -mode shift -liberty [corner_libs FF]
set_wire_values
set_dont_use $dont_use_cells

# Extracted wires, as at the finish
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -for_timing
proc hold_summary {label} {
  puts [format "eco %s: hold fast %s, shift_fast %s; setup fast %s" $label \
    [scene_slack fast min] [scene_slack shift_fast min] [scene_slack fast max]]
}
hold_summary before

# Repair
# The margin covers the few picoseconds between this extraction and sign-off's. Fillers
# come out first so that the new buffers find room. The cells already placed are locked
# while the new ones are legalized, so that only the nets of new and resized cells lose
# their wires and are routed again.
set hold_margin [setting ECO_HOLD_MARGIN_PS 10]
set block [ord::get_db_block]
remove_fillers
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin

set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [llength $changed] new or resized cells, $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $pnr_dir/4_eco_drc.rpt -verbose 1

place_fillers
connect_supplies
check_placement

extract_parasitics -for_timing
hold_summary after
save_stage 4_eco
