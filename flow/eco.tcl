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
# The margin covers the few picoseconds between this extraction and sign-off's. Only ends
# that miss it are repaired (ECO_HOLD_ARGS carries the tool's option for that): this session
# can't see the slow corner's setup, and padding the ends that already meet it put a 43 ps
# buffer on a reciprocal path of the derivative and left it 4 ps of setup at SS. Fillers
# come out first so that the new buffers find room. The cells already placed are locked
# while the new ones are legalized, so that only the nets of new and resized cells lose
# their wires and are routed again.
set hold_margin [setting ECO_HOLD_MARGIN_PS 10]
set block [ord::get_db_block]

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc route_changed_cells {masters_before label} {
  global pnr_dir
  set locked {}
  set changed {}
  foreach inst [[ord::get_db_block] getInsts] {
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
  puts "eco $label: [llength $changed] new or resized cells, $rerouted nets routed again"
  global_route -end_incremental
  detailed_route -output_drc $pnr_dir/4_eco_drc.rpt -verbose 1
  place_fillers
  connect_supplies
  check_placement
  extract_parasitics -for_timing
}

remove_fillers
set masters_before [cell_masters]
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin {*}[setting ECO_HOLD_ARGS ""]
route_changed_cells $masters_before hold
hold_summary "after hold repair"

# Slew of the hold buffers
# Hold repair of every stage works at the fast corner, so a hold buffer that drives a long
# net can pass the slew limit at SS unseen: a BUFx2 into six macro pins read 159 ps at FF
# and 367 ps at SS, against 320. On the routed wires, a hold buffer whose output slew is
# above 120 ps at FF (about 280 ps at SS) takes the next larger size.
set fast_slew_limit [setting ECO_FAST_SLEW_PS 120]
set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10}
set slow_buffers {}
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  if {![regexp {^BUFx\d+f?_ASAP7_75t_} [[$inst getMaster] getName]]} continue
  if {[get_property [get_pins [$inst getName]/Y] slew_max] > $fast_slew_limit} {
    lappend slow_buffers $inst
  }
}
if {[llength $slow_buffers] > 0} {
  remove_fillers
  set masters_resized [cell_masters]
  global_route -start_incremental
  foreach inst $slow_buffers {
    for {set round 0} {$round < [llength $buffer_sizes]} {incr round} {
      regexp {^(BUFx\d+f?)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt
      set slew [get_property [get_pins [$inst getName]/Y] slew_max]
      set next [lindex $buffer_sizes [expr {[lsearch $buffer_sizes $size] + 1}]]
      if {$slew <= $fast_slew_limit || $next eq ""} break
      puts [format "eco: %s %s drives %.0f ps at FF, now %s" [$inst getName] $size $slew $next]
      replace_cell [$inst getName] ${next}_ASAP7_75t_$vt
    }
  }
  # Each repair also pads endpoints that already meet hold, so it runs only on a miss.
  set worst_hold [expr {min([scene_slack fast min], [scene_slack shift_fast min])}]
  if {$worst_hold < $hold_margin} {
    repair_timing -hold -hold_margin $hold_margin
  }
  route_changed_cells $masters_resized slew
}

hold_summary after
save_stage 4_eco
